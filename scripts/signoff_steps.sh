#!/usr/bin/env bash
# Runs make targets one after another, each into its own log, and goes on
# after a failure. The summary gets one line a step; the exit status is 1 if
# any step failed.
set -u

if [ $# -lt 3 ]; then
  echo "usage: scripts/signoff_steps.sh LOG_FOLDER LABEL STEP... [-- VARIABLE=VALUE...]"
  exit 2
fi
logs=$1
label=$2
shift 2

steps=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  steps+=("$1")
  shift
done
[ $# -gt 0 ] && shift

mkdir -p "$logs"
summary=$logs/summary-$label.txt
: > "$summary"
failed=0
for step in "${steps[@]}"; do
  log=$logs/$label-$step.log
  echo "running $step for $label, log in $log"
  if make --no-print-directory "$step" "$@" > "$log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s  %-6s  %-18s  %s\n' "$verdict" "$label" "$step" "$(grep -v '^make' "$log" | tail -n 1)" >> "$summary"
done
echo "$failed of ${#steps[@]} steps failed for $label"
[ "$failed" -eq 0 ]
