#!/usr/bin/env bash
# Runs make targets one after another, each with its own log, and prints a pass/fail count.
# Usage: run_steps.sh LOG_DIR TARGET...
set -uo pipefail

log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=()
for target in "$@"; do
  log="$log_dir/$target.log"
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failed_steps+=("$target")
    verdict=FAIL
  fi
  echo "$verdict $target ($(( $(date +%s) - start )) s, log $log)"
  if [ "$verdict" = FAIL ]; then
    tail -n 25 "$log" | sed 's/^/  | /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
