#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: scripts/reset_xcheck.sh WORK_FOLDER [SOURCE_ROOT]"
  echo "       scripts/reset_xcheck.sh --netlist NETLIST WORK_FOLDER"
  exit 2
}
netlist=""
if [ $# -ge 2 ] && [ "$1" = --netlist ]; then
  netlist=$2
  shift 2
  [ $# -eq 1 ] || usage
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  usage
fi
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
sources=${2:-$root}

fail() {
  echo "RESET XCHECK FAIL: $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
rm -f "$work"/xcheck.vvp "$work"/cells.v "$work"/*.log
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
options=()

if [ -z "$netlist" ]; then
  # RTL
  # The files of design.json, read from the source root, which a test may
  # point at a changed copy of the RTL
  files=()
  while read -r file; do
    [ -f "$sources/$file" ] || fail "RTL file $sources/$file is missing"
    files+=("$sources/$file")
  done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
  [ ${#files[@]} -gt 0 ] || fail "design.json lists no RTL files"
  echo "design: RTL of design.json in $sources"
else
  # NETLIST
  [ -f "$netlist" ] || fail "netlist $netlist is missing"
  grep -q '^module baldachin_sfb\b' "$netlist" || fail "netlist $netlist holds no module baldachin_sfb"
  flops=$(grep -cE '^\s*sg13g2_s?dfrbp' "$netlist" || true)
  [ "$flops" -gt 0 ] || fail "netlist $netlist has no flops of the kit"
  files=("$netlist")
  options=(-P reset_xcheck_tb.JUDGE_SCAN_OUT=0)
  echo "design: netlist $netlist, $flops flops"

  # Icarus updates a zero-delay flop in the same time step as its clock. A
  # flop deeper in the clock tree then samples its neighbour's new Q. A copy
  # of the kit's models with 100 ps on every flop and latch output keeps each
  # capture ahead of the changes it causes.
  cells=$work/cells.v
  sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
      -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
      "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
  delayed=$(grep -c 'buf #0.1' "$cells" || true)
  [ "$delayed" -ge 20 ] || fail "only $delayed flop outputs of the kit's models were given a delay"
fi

# COMPILE
# The SRAMs take the kit's functional models, and the clock gate and clock
# mux cells the kit's own models. Icarus keeps the wrappers' immediate
# assertions and skips the concurrent ones it cannot run.
sram=$kit/sg13g2_sram/verilog
if ! timeout 600 iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s reset_xcheck_tb "${options[@]}" -o "$work/xcheck.vvp" \
    "$cells" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${files[@]}" "$root/scripts/reset_xcheck.sv" > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  fail "compilation failed, see $work/compile.log"
fi

# Icarus ignores the cell models' conditional timing paths, widens the
# sensitivity of a few always_comb blocks, and notes $error in always_ff.
# None of them changes a value, and any other message stops the check.
known='sorry: ifnone with an edge-sensitive path|sorry: constant selects in always_\* processes|warning: System task \(\$error\) cannot be synthesized'
if grep -Ev "$known" "$work/compile.log" | grep -q .; then
  grep -Ev "$known" "$work/compile.log" | head -n 20
  fail "unexpected compiler messages, see $work/compile.log"
fi

# SIMULATE
if ! timeout 600 vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1; then
  tail -n 20 "$work/sim.log"
  fail "simulation stopped or timed out, see $work/sim.log"
fi
# Any other line, such as an $error or an assertion of the RTL, fails the check
expected_lines='^(FAIL: |outputs at the end: |not judged: |RESET XCHECK (PASS|FAIL)|.*: \$finish called at )'
if grep -Evq "$expected_lines" "$work/sim.log"; then
  grep -Ev "$expected_lines" "$work/sim.log" | head -n 10
  fail "unexpected simulation output, see $work/sim.log"
fi
grep -E "^(FAIL|outputs|not judged)" "$work/sim.log" || true
verdict=$(grep -E "^RESET XCHECK (PASS|FAIL)" "$work/sim.log" || true)
[ -n "$verdict" ] || fail "the simulation gave no verdict, see $work/sim.log"
echo "$verdict"
[[ $verdict == "RESET XCHECK PASS"* ]] && [ "$(echo "$verdict" | wc -l)" -eq 1 ]
