#!/usr/bin/env bash
set -u
if [ $# -ne 1 ]; then
  echo "usage: run.sh WORK_FOLDER"
  exit 2
fi
work=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$work"

# ONE STRAP SEGMENT OVER THE LIMIT, ONE ACROSS A BREAK BETWEEN TWO STRAPS,
# THE SLOW CORNER'S DROP OVER THE LIMIT, TAPS THAT DO NOT CARRY THE CURRENT
# DRAWN, A CORNER ANALYSIS THAT DID NOT FINISH, A CELL WHOSE SUPPLY PIN HAS
# NO BAR ALONG ITS RAIL
status_all=0
for name in over_limit broken_bridge slow_drop tap_current unfinished_corner cell_pin_without_bar; do
  inputs=$name
  options=()
  if [ "$name" = cell_pin_without_bar ]; then
    inputs=over_limit
    options=(--cell-lef "$here/$name/cells.lef")
  fi
  python3 "$root/scripts/check_power_grid.py" "$here/$inputs" --shapes "$here/$inputs/shapes.tsv" \
    --corner-results "$here/$inputs/corners" --work "$work/$name" "${options[@]}" \
    > "$work/$name.log" 2>&1
  status=$?
  expected=$(sed "s|@HERE@|$here|" "$here/$name.expect")
  if [ $status -eq 1 ] && grep -qxF "$expected" "$work/$name.log"; then
    echo "$name: rejected as expected ($expected)"
    continue
  fi
  echo "$name: exit $status, expected line not found: $expected"
  tail -n 20 "$work/$name.log"
  status_all=1
done
exit $status_all
