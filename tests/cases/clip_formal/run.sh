#!/usr/bin/env bash
set -u
if [ $# -ne 1 ]; then
  echo "usage: run.sh WORK_FOLDER"
  exit 2
fi
work=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
source=$root/rtl

# COPY WITH A CLEAR THAT WINS
if [ ! -f "$source/sfb_regport.sv" ]; then
  echo "clear_wins: $source is missing"
  exit 1
fi
mkdir -p "$work"
rm -rf "$work/rtl"
cp -r "$source" "$work/rtl"
if ! patch -d "$work" -p1 --forward --no-backup-if-mismatch < "$here/clear_wins.patch" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  echo "clear_wins: the patch does not apply"
  exit 1
fi

# PROOF MUST FAIL ON THE SAME-CYCLE RULE
"$root/tests/formal/clip/run.sh" "$work/rtl" "$work/formal" > "$work/formal.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -qE 'summary: +failed assertion .*set_wins_over_clear' "$work/formal/sby.log"; then
  grep -m 1 -E 'failed assertion' "$work/formal/sby.log"
  echo "clear_wins: rejected as expected"
  exit 0
fi
tail -n 20 "$work/formal.log"
echo "clear_wins: exit $status, no failure of set_wins_over_clear"
exit 1
