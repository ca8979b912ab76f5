#!/usr/bin/env bash
set -u
if [ $# -ne 2 ]; then
  echo "usage: run.sh DATABASE WORK_FOLDER"
  exit 2
fi
base=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ ! -f "$base" ]; then
  echo "missing database $base"
  exit 1
fi
mkdir -p "$work"

# BROKEN CHAIN
name=tied_scan_input
if ! CASE_IN=$base CASE_OUT=$work/$name.odb timeout 600 openroad -no_init -no_splash -threads 4 -exit "$here/$name.tcl" \
    > "$work/$name.make.log" 2>&1 || [ ! -f "$work/$name.odb" ]; then
  echo "$name: could not build the case, see $work/$name.make.log"
  exit 1
fi

# CHECK
"$root/scripts/scan_flush/run.sh" "$work/$name" "$work/$name.odb" > "$work/$name.log" 2>&1
status=$?
expected=$(cat "$here/$name.expect")
if [ $status -eq 1 ] && grep -qxF "$expected" "$work/$name.log"; then
  echo "$name: rejected as expected ($expected)"
  exit 0
fi
echo "$name: exit $status, expected line not found: $expected"
tail -n 20 "$work/$name.log"
exit 1
