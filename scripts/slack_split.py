"""Slack of the worst sign-off endpoints across several dumps."""
import statistics
import sys


def load(path):
    slacks = {}
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"slack_split: unparsed line in {path}: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"slack_split: {path} is empty")
    return slacks


# Usage: slack_split.py COUNT DUMP... ; the last dump picks the endpoints
count = int(sys.argv[1])
dumps = [(path, load(path)) for path in sys.argv[2:]]
last = dumps[-1][1]
ends = sorted(last, key=last.get)[:count]
missing = [path for path, slacks in dumps if any(end not in slacks for end in ends)]
if missing:
    sys.exit(f"slack_split: endpoints missing from {', '.join(missing)}")
for path, slacks in dumps:
    values = [slacks[end] for end in ends]
    print(f"{path}: mean {statistics.mean(values):+.3f} ns, worst {min(values):+.3f} ns over {len(ends)} endpoints")
