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

# RTL WITH A LOST RESET
name=lost_reset
if ! python3 "$here/$name.py" "$root" "$work/$name.rtl" > "$work/$name.make.log" 2>&1; then
  cat "$work/$name.make.log"
  echo "$name: could not build the case"
  exit 1
fi

# CHECK
"$root/scripts/reset_xcheck.sh" "$work/$name" "$work/$name.rtl" > "$work/$name.log" 2>&1
status=$?
expected=$(cat "$here/$name.expect")
if [ $status -eq 1 ] && grep -qxF "$expected" "$work/$name.log"; then
  echo "$name: rejected as expected ($expected)"
  exit 0
fi
echo "$name: exit $status, expected line not found: $expected"
tail -n 20 "$work/$name.log"
exit 1
