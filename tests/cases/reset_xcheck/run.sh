#!/usr/bin/env bash
set -u
if [ $# -ne 2 ]; then
  echo "usage: run.sh WORK_FOLDER DATABASE"
  exit 2
fi
work=$1
database=$2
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

# RTL WITH A LOST RESET
name=lost_reset
if python3 "$here/$name.py" "$root" "$work/$name.rtl" > "$work/$name.make.log" 2>&1; then
  "$root/scripts/reset_xcheck.sh" "$work/$name" "$work/$name.rtl" > "$work/$name.log" 2>&1
  expect_failure $name $?
else
  cat "$work/$name.make.log"
  echo "$name: could not build the case"
  failed=$((failed + 1))
fi

# NETLIST WITH A RESET PIN TIED INACTIVE
name=tied_reset
rm -f "$work/$name.v"
if [ ! -f "$database" ]; then
  echo "$name: database $database is missing"
  failed=$((failed + 1))
elif CASE_IN=$database CASE_OUT=$work/$name.v timeout 600 openroad -no_init -no_splash -threads 4 -exit "$here/$name.tcl" \
    > "$work/$name.make.log" 2>&1 && [ -f "$work/$name.v" ]; then
  "$root/scripts/reset_xcheck.sh" --netlist "$work/$name.v" "$work/$name" > "$work/$name.log" 2>&1
  expect_failure $name $?
else
  echo "$name: could not build the case, see $work/$name.make.log"
  failed=$((failed + 1))
fi

echo "$passed rejected as expected, $failed not"
[ $failed -eq 0 ]
