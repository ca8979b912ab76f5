#!/usr/bin/env bash
set -u
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: run.sh WORK_FOLDER PLACED_DATABASE [CLOCK_TREE_DATABASE]"
  exit 2
fi
work=$1
placed=$2
built=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$work"
passed=0
failed=0

expect_failure() {
  local name=$1
  local status=$2
  local expected
  expected=$(cat "$here/$name.expect")
  if [ "$status" -eq 1 ] && grep -qxF "$expected" "$work/$name.log"; then
    echo "$name: rejected as expected ($expected)"
    passed=$((passed + 1))
  else
    echo "$name: exit $status, expected line not found: $expected"
    tail -n 20 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# PLACED, NO CLOCK TREE
if [ -f "$placed" ]; then
  CHECK_DB=$placed CHECK_CORNER=slow CHECK_SDC=$root/flow/sdc/func.sdc \
    timeout 900 openroad -no_init -no_splash -threads 4 -exit "$root/scripts/sram_clock_arrival.tcl" \
    > "$work/not_built.log" 2>&1
  expect_failure not_built $?
else
  echo "not_built: database $placed is missing"
  failed=$((failed + 1))
fi

# AN EARLINESS NO TREE CAN GIVE
if [ -n "$built" ] && [ -f "$built" ]; then
  CHECK_DB=$built CHECK_CORNER=slow CHECK_SDC=$root/flow/sdc/func.sdc CHECK_EARLY_NS=100 \
    timeout 900 openroad -no_init -no_splash -threads 4 -exit "$root/scripts/sram_clock_arrival.tcl" \
    > "$work/impossible_earliness.log" 2>&1
  expect_failure impossible_earliness $?
else
  echo "impossible_earliness: not run, no database after clock tree synthesis"
fi

echo "$passed rejected as expected, $failed not"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
