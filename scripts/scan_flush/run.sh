#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/scan_flush/run.sh WORK_FOLDER DATABASE"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
database=$2
chains=8

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

[ -n "$database" ] || fail "no database was named"
[ -f "$database" ] || fail "database $database is missing"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/netlist.v "$work"/chains.txt "$work"/flush.vvp "$work"/*.log
echo "database: $database"

# NETLIST AND CHAIN LENGTHS
if ! SCAN_DB=$database SCAN_WORK=$work SCAN_CHAINS=$chains \
    timeout 900 openroad -no_init -no_splash -threads 4 -exit "$root/scripts/scan_flush/write_netlist.tcl" \
    > "$work/netlist.log" 2>&1; then
  tail -n 20 "$work/netlist.log"
  fail "netlist could not be written, see $work/netlist.log"
fi
grep "^chain .*: structure" "$work/netlist.log" || true

scan_flops=""
plusargs=()
lengths=()
longest=0
while read -r key first second; do
  if [ "$key" = scan_flops ] && [[ $first =~ ^[0-9]+$ ]] && [ -z "$second" ]; then
    scan_flops=$first
  elif [ "$key" = chain ] && [[ $first =~ ^[0-9]+$ ]] && [[ $second =~ ^-?[0-9]+$ ]]; then
    plusargs+=("+chain$first=$second")
    lengths+=("$second")
    longest=$(( second > longest ? second : longest ))
  else
    fail "unparsed line in chains.txt: $key $first $second"
  fi
done < "$work/chains.txt"
[ -n "$scan_flops" ] && [ "$scan_flops" -gt 0 ] || fail "the netlist has no scan flops"
[ ${#plusargs[@]} -eq $chains ] || fail "chains.txt lists ${#plusargs[@]} chains, not $chains"
echo "chain lengths: ${lengths[*]}, $scan_flops scan flops"
average=$(( scan_flops / chains + 1 ))
cycles=$(( (longest > average ? longest : average) + 64 ))

# CELL MODELS
# Icarus updates a zero-delay flop in the same time step as its clock. A flop
# deeper in the clock tree then samples its neighbour's new Q and the chain
# loses a bit. A copy of the kit's models with 100 ps on every flop and latch
# output keeps each capture ahead of the changes it causes.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/cells.v"
delayed=$(grep -c 'buf #0.1' "$work/cells.v" || true)
[ "$delayed" -ge 20 ] || fail "only $delayed flop outputs of the kit's models were given a delay"

# COMPILE
# The SRAMs take their kit models. Their outputs are in no chain.
sram=$kit/sg13g2_sram/verilog
if ! timeout 900 iverilog -g2012 -DFUNCTIONAL -s scan_flush_tb -P scan_flush_tb.CYCLES=$cycles -o "$work/flush.vvp" \
    "$work/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$work/netlist.v" "$root/scripts/scan_flush/scan_flush_tb.sv" > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  fail "compilation failed, see $work/compile.log"
fi
# Icarus ignores the models' conditional timing paths, which are unused here
if grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/compile.log" | grep -q .; then
  grep -v "sorry: ifnone" "$work/compile.log" | head -n 20
  fail "unexpected compiler messages, see $work/compile.log"
fi

# SIMULATE
if ! timeout 3600 vvp -n "$work/flush.vvp" +scan_flops=$scan_flops "${plusargs[@]}" > "$work/sim.log" 2>&1; then
  tail -n 20 "$work/sim.log"
  fail "simulation stopped or timed out, see $work/sim.log"
fi
expected_lines='^(chain [0-9]+: |FAIL: |      it arrives |SCAN FLUSH (PASS|FAIL)|.*: \$finish called at )'
if grep -Evq "$expected_lines" "$work/sim.log"; then
  grep -Ev "$expected_lines" "$work/sim.log" | head -n 10
  fail "unexpected simulation output, see $work/sim.log"
fi
grep -E "^(chain|FAIL|      it arrives)" "$work/sim.log" || true
verdict=$(grep -E "^SCAN FLUSH (PASS|FAIL)" "$work/sim.log" || true)
[ -n "$verdict" ] || fail "the simulation gave no verdict, see $work/sim.log"
echo "$verdict"
[[ $verdict == "SCAN FLUSH PASS"* ]] && [ "$(echo "$verdict" | wc -l)" -eq 1 ]
