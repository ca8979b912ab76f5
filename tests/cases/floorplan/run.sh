#!/bin/bash
set -u
if [ $# -ne 3 ]; then
  echo "usage: run.sh PLACED_ODB FLOW_CONFIG WORK_FOLDER"
  exit 1
fi
base=$1
config=$2
work=$3
here=$(dirname "$0")
root=$(cd "$here/../../.." && pwd)
if [ ! -f "$base" ]; then
  echo "missing placed database $base"
  exit 1
fi
mkdir -p "$work"
passed=0
failed=0
for case in "$here"/*.tcl; do
  name=$(basename "$case" .tcl)
  out="$work/$name.odb"
  if ! CASE_IN=$base CASE_OUT=$out openroad -no_init -no_splash -exit "$case" > "$work/$name.make.log" 2>&1 || [ ! -f "$out" ]; then
    echo "$name: could not build the case, see $work/$name.make.log"
    failed=$((failed + 1))
    continue
  fi
  CHECK_DB=$out CHECK_CONFIG=$config openroad -no_init -no_splash -threads 4 -exit "$root/scripts/check_floorplan.tcl" > "$work/$name.log" 2>&1
  status=$?
  expected=$(cat "$here/$name.expect")
  if [ $status -eq 1 ] && grep -qxF "$expected" "$work/$name.log"; then
    echo "$name: rejected as expected ($expected)"
    passed=$((passed + 1))
  else
    echo "$name: exit $status, expected line not found: $expected"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
