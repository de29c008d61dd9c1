#!/usr/bin/env bash
# Run the CI steps in order and count the outcomes

set -uo pipefail

passed=0
failed=0
for step in "$@"; do
  echo "CI: step $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "CI: step $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "CI: step $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

echo "CI: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
