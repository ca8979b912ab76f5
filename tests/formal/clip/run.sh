#!/usr/bin/env bash
set -u
if [ $# -ne 2 ]; then
  echo "usage: run.sh SOURCE_RTL_FOLDER WORK_FOLDER"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
work=$2
mkdir -p "$work"
work=$(cd "$work" && pwd)

fail() {
  echo "CLIP FORMAL FAIL: $*"
  exit 1
}

# TOOLS AND SOURCES
for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
yosys -q -p 'help read_slang' > /dev/null 2>&1 || fail "yosys has no read_slang"
[ -d "$1" ] || fail "RTL folder $1 is missing"
rtl=$(cd "$1" && pwd)
for file in sfb_sync.sv sfb_clock_gate.sv sfb_regport.sv; do
  [ -f "$rtl/$file" ] || fail "$rtl/$file is missing"
done
grep -q 'clip_bits' "$rtl/sfb_regport.sv" || fail "$rtl/sfb_regport.sv holds no clip_bits"

# PROOF
# The files of clip.sby are read relative to this folder.
start=$(date +%s)
(cd "$here" && CLIP_RTL=$rtl timeout 120 sby -j 2 -f -d "$work/clip" clip.sby) > "$work/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'summary: .*(returned|failed assertion)|DONE' "$work/sby.log"
echo "sby exit $status after $seconds s, log $work/sby.log"

[ $status -ne 124 ] || fail "sby timed out"
[ $status -eq 0 ] || fail "sby exit $status"
[ "$(cut -d' ' -f1 "$work/clip/status" 2>/dev/null)" = PASS ] || fail "sby status is not PASS"
grep -q 'successful proof by k-induction' "$work/sby.log" || fail "no proof by induction"
echo "CLIP FORMAL PASS"
