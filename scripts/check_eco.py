#!/usr/bin/env python3
"""ECO limits of the second revision against the base."""

import csv
import sys

LIMIT_PCT = 5.0
EVENT_PREFIX = "ev_"


def read_table(path, key):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail_now(f"cannot read {path}: {error}")
    if not rows:
        fail_now(f"{path} is empty")
    table = {}
    for number, row in enumerate(rows, start=2):
        if None in row.values() or None in row:
            fail_now(f"{path} line {number} is not parsed")
        table[tuple(row[k] for k in key)] = row
    return table


def fail_now(text):
    print(f"check-eco: FAIL {text}")
    print("check-eco: FAIL")
    sys.exit(1)


def place(row):
    return (int(row["x"]), int(row["y"]), row["orient"])


def main():
    if len(sys.argv) != 3:
        fail_now("usage: check_eco.py BASE_PREFIX ECO_PREFIX")
    base_prefix, eco_prefix = sys.argv[1:]
    failures = []

    # Read both revisions
    base = {k[0]: v for k, v in read_table(base_prefix + ".cells.tsv", ["name"]).items()}
    eco = {k[0]: v for k, v in read_table(eco_prefix + ".cells.tsv", ["name"]).items()}
    base_pins = {k[0]: v for k, v in read_table(base_prefix + ".pins.tsv", ["name"]).items()}
    eco_pins = {k[0]: v for k, v in read_table(eco_prefix + ".pins.tsv", ["name"]).items()}
    base_grid = read_table(base_prefix + ".grid.tsv", ["net", "layer"])
    eco_grid = read_table(eco_prefix + ".grid.tsv", ["net", "layer"])
    print(f"check-eco: base {base_prefix}, ECO {eco_prefix}")

    # Count added, moved, resized and removed cells, fillers aside
    cells = {n: r for n, r in base.items() if r["kind"] != "filler"}
    eco_cells = {n: r for n, r in eco.items() if r["kind"] != "filler"}
    added = sorted(set(eco_cells) - set(cells))
    removed = sorted(set(cells) - set(eco_cells))
    kept = set(cells) & set(eco_cells)
    moved = sorted(n for n in kept if place(cells[n]) != place(eco_cells[n]))
    resized = sorted(n for n in kept if cells[n]["master"] != eco_cells[n]["master"])
    fillers = sum(1 for r in base.values() if r["kind"] == "filler")
    eco_fillers = sum(1 for r in eco.values() if r["kind"] == "filler")
    share = 100.0 * (len(added) + len(moved)) / len(cells)
    print(f"check-eco: base {len(cells)} cells and {fillers} fillers, ECO {len(eco_cells)} cells and {eco_fillers} fillers")
    print(f"check-eco: {len(added)} added, {len(moved)} moved, {len(resized)} resized, {len(removed)} removed")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"check-eco: {verdict} added and moved {len(added) + len(moved)} of {len(cells)} cells, {share:.2f}% for {LIMIT_PCT:.0f}%")
    if verdict == "FAIL":
        failures.append("share")

    # Compare every clock cell's master and site
    clock = {n for n, r in cells.items() if r["kind"] == "clock"}
    eco_clock = {n for n, r in eco_cells.items() if r["kind"] == "clock"}
    for name in sorted(clock):
        if name not in eco_cells:
            failures.append(name)
            print(f"check-eco: FAIL clock cell {name} is removed")
            continue
        before, after = cells[name], eco_cells[name]
        if before["master"] != after["master"] or place(before) != place(after):
            failures.append(name)
            print(f"check-eco: FAIL clock cell {name} {before['master']} at {place(before)} is {after['master']} at {place(after)}")
    for name in sorted(eco_clock - clock):
        failures.append(name)
        print(f"check-eco: FAIL clock cell {name} ({eco_cells[name]['master']}) is new on the clock tree")
    if not clock:
        failures.append("clock")
        print("check-eco: FAIL the base has no clock cell")
    print(f"check-eco: {len(clock)} clock cells in the base, {len(eco_clock)} in the ECO")

    # Flops and SRAMs
    flops = {n for n, r in cells.items() if r["kind"] == "flop"}
    eco_flops = {n for n, r in eco_cells.items() if r["kind"] == "flop"}
    for name in sorted(eco_flops - flops):
        failures.append(name)
        print(f"check-eco: FAIL flop {name} ({eco_cells[name]['master']}) is added")
    print(f"check-eco: {len(flops)} flops in the base, {len(eco_flops)} in the ECO, {len(eco_flops - flops)} added")
    for name in sorted(n for n, r in cells.items() if r["kind"] == "macro"):
        if name not in eco_cells or place(cells[name]) != place(eco_cells[name]):
            failures.append(name)
            print(f"check-eco: FAIL SRAM {name} is moved or removed")

    # Grid shapes
    if base_grid.keys() != eco_grid.keys() or any(
            (base_grid[k]["shapes"], base_grid[k]["area"]) != (eco_grid[k]["shapes"], eco_grid[k]["area"]) for k in base_grid):
        failures.append("grid")
        print("check-eco: FAIL the grid's shapes differ")
    else:
        print(f"check-eco: grid unchanged, {sum(int(r['shapes']) for r in base_grid.values())} shapes")

    # Pins
    if set(base_pins) != set(eco_pins):
        failures.append("pins")
        print(f"check-eco: FAIL pins differ in name: {sorted(set(base_pins) ^ set(eco_pins))[:5]}")
    shape = ("layer", "xmin", "ymin", "xmax", "ymax")
    kept_pins = moved_pins = 0
    for name in sorted(set(base_pins) & set(eco_pins)):
        before, after = base_pins[name], eco_pins[name]
        if not name.startswith(EVENT_PREFIX):
            if any(before[k] != after[k] for k in shape):
                failures.append(name)
                print(f"check-eco: FAIL pin {name} moved from {[before[k] for k in shape]} to {[after[k] for k in shape]}")
            else:
                kept_pins += 1
            continue
        centre = (int(after["ymin"]) + int(after["ymax"])) / 2
        east = int(after["xmax"]) == int(after["die_xmax"])
        north_third = centre >= 2 * int(after["die_ymax"]) / 3
        if not (east and north_third and after["layer"] == "Metal3"):
            failures.append(name)
            print(f"check-eco: FAIL pin {name} at {[after[k] for k in shape]} is not on Metal3 in the east edge's north third")
        else:
            moved_pins += 1
    print(f"check-eco: {kept_pins} pins in place, {moved_pins} event pins on the east edge's north third")
    if moved_pins == 0:
        failures.append("events")
        print("check-eco: FAIL no event pin found")
    if any(base_pins[n][k] != eco_pins[n][k] for n in base_pins for k in ("die_xmax", "die_ymax") if n in eco_pins):
        failures.append("die")
        print("check-eco: FAIL the die differs")

    print(f"check-eco: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
