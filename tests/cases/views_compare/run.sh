#!/usr/bin/env bash
# Bad cases of scripts/views_compare.py, which must reject each for its reason:
#   off_by_100ps   the typ model's setup of sw_valid is 0.1 ns off the STA's
#   no_fast_timing the same models with the fast corner's STA figures missing
set -u
if [ $# -ne 1 ]; then
  echo "usage: run.sh WORK_FOLDER"
  exit 2
fi
work=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rm -rf "$work"
mkdir -p "$work"
cp -r "$here/off_by_100ps" "$work/no_fast_timing"
rm "$work/no_fast_timing/work/compare_fast.tsv"

status_all=0
for case in "off_by_100ps|$here/off_by_100ps|Largest difference between model and STA: 0.1000 ns (tolerance 0.0050 ns)" \
            "no_fast_timing|$work/no_fast_timing|compare_fast.tsv"; do
  IFS='|' read -r name folder expected <<< "$case"
  python3 "$root/scripts/views_compare.py" "$folder" baldachin_sfb > "$work/$name.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -qF "$expected" "$work/$name.log"; then
    echo "$name: rejected as expected ($expected)"
  else
    echo "$name: exit $status, expected text not found: $expected"
    tail -n 20 "$work/$name.log"
    status_all=1
  fi
done
exit $status_all
