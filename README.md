# Baldachin-SFB

Baldachin-SFB is the tree synthesis recombiner for one downlink port of a
satellite payload processor. It takes up to eight slots from the channel switch
as 12-bit I/Q samples over a valid/credit link, interpolates them through a
three-level tree of time-multiplexed half-band filters with ±fs/4 sibling
rotation, and gives one contiguous band of 16-bit I/Q samples, one per cycle,
to the port formatter. It is one flat block in IHP SG13G2 at 133 MHz, with 12
SRAM macros (six two-port queues, six single-port schedule tables), taken from
SystemVerilog RTL to GDS with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout](runs/layout.png)

The picture is the final database of run full-5650bbd (runs/full_5650bbd.rst).

The RTL is frozen at commit 97ad3e6 (HB_TAPS = 11), and the outline was
derived from it for 52% utilisation: core 2,228.64 x 1,485.54 um, die
2,259.36 x 1,515.78 um (3.425 mm², a goal of the locked limits).
doc/floorplan.rst gives the derivation. A later RTL change needs a reason
from a report, a review or a failing test, recorded in runs/.

Run full-5650bbd (`make signoff RECORD=1` at 5650bbd, one uninterrupted
make from an empty build on a fresh clone) gave **SIGNOFF PASS**: every
sign-off check passed in both modes at the slow, typical and fast corners,
DRC and LVS included. Four of our five own checks passed in the same run.
The grid check failed on one Metal1 rail segment north of u_sch3a, at
149.0% of its current-density bar at the fast corner. The segment lies in
a run of scan flops whose supply pins the IR solver joins with links
(runs/rail_current_trial.rst). That miss stands in signoff/pending, so the
design is **not signed off** by the project's own definition, which asks
for SIGNOFF PASS and every own check in one run.

## Targets

Figures name the run that gave them; runs/README.rst has the run table and
a record of each run. Run full-5650bbd is `make signoff RECORD=1` at
5650bbd on the frozen RTL, with sign-off's function checks (bench,
gate-level, coverage, mutants) in the same run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 1.0 sample per cycle | 1.000 | full-5650bbd |
| setup, func, slow / typ / fast | >= 0 ns | +0.454 / +1.224 / +1.656 ns | full-5650bbd |
| setup, shift, slow | >= 0 ns | +18.421 ns | full-5650bbd |
| hold, func, slow / typ / fast | >= 0 ns | +0.069 / +0.045 / +0.039 ns | full-5650bbd |
| hold, shift, slow / typ / fast | >= 0 ns | +0.069 / +0.045 / +0.039 ns, output hold and removal met | full-5650bbd |
| clock port skew (worst mode) | 3% of the period or 0.5 ns | 0.858 ns (shift, limit 1.2 ns) | full-5650bbd |
| clock pin slew, typical | 150 ps | 110.5 ps | full-5650bbd |
| electrical (slew, load, fanout), antenna | within limits | met | full-5650bbd |
| static IR drop at 1.25 x peak, per rail | 24 mV | 5.42 mV (fast, the largest current), 4.46 mV (slow), 4.84 mV (typical) | full-5650bbd (own check) |
| strap, rail and via current at 1.25 x peak | < 70% of LEF DC limit | **one Metal1 rail segment at 149.0% of that bar (fast) and 122.6% (slow)** (pending); Metal5 68.1%; vias under 19% | full-5650bbd (own check) |
| utilisation at the frozen outline | 52% | 52.4% of the routed core | full-5650bbd (own check) |
| MBIST on all 12 macros, final netlist | pass | passes on the synthesized and the final netlist | full-5650bbd |
| DRC, LVS | clean | 0 DRC violations; LVS 11 of 11 | full-5650bbd |
| SRAM clock earliness, slow / fast | 0.75 / 0.35 ns | 1.567 / 0.679 ns | full-5650bbd (own check) |
| scan flush, four-state reset | pass | 8 chains, 8,641 flops; no control output X after reset | full-5650bbd (own checks) |
| peak power (workload, typical) | plan: 70 mW | 138.9 mW, 43.6 mW of it clock (fast corner 170.6 mW) | full-5650bbd |
| placed cells (plan) | about 32,000 | 49,355 routed (43,952 synthesized) at HB_TAPS = 11 | full-5650bbd |
| global route overflow | 0 | 0 | full-5650bbd |
| bench | all pass | 15 of 15 bench items on RTL, 22 of 22 gate-level | full-5650bbd |
| coverage (lines, branches) | 90% | 99.5% of lines, 98.9% of branches | full-5650bbd |
| mutants | 85% of 30, 70% of 20 | 90%, control 80% | full-5650bbd |

Sign-off's DRC does not check metal density, and the slow and fast power
and grid figures rest on the kit's SRAM Liberty, which has no leakage, so
their SRAM share is an estimate.

## Release 1.0

Release 1.0 is the commit that brings this section, with the layout, views
and reports of run full-5650bbd. Its flow, RTL and scripts are those of
5650bbd; since then only the pending list, runs/, documents and a trial
script that the flow does not run (scripts/grid_swap_trial.tcl) have
changed. The Liberty views of that run agree with the block's own timing
within 1 ps for one port of each interface at every corner
(runs/views_5650bbd.rst). The sign-off verdict of that run is SIGNOFF PASS. It is **not
signed off** as a whole, because our own grid check failed in the same
run. Closed since run full-9126cb5: DRC at the grid's row-end bridges
(runs/grid_drc.rst), the crossing entry that followed the placement (scan
chains now end on core_clk flops), and one uninterrupted make. Open, in
signoff/pending with its reason:

- power_grid: one VDD Metal1 rail segment north of u_sch3a at 0.8582
  mA/um (slow) and 1.0429 mA/um (fast) against 0.700 at 1.25 times peak.
  It lies in a run of 16 overlapping scan flops. Two grid trials did not
  clear it, and with the flops' pins out of the IR solver's model it is
  at 95.4% of the bar, so the next attempt is a placement one.

Known weaknesses, not sign-off misses: the switch-link capture flops sit far
from the west pins, so the west inputs hold three of the five worst func
setup paths (+0.454 ns); the clock tree builder left a clock net with a
fanout of 16 in one trial placement, and nothing in the flow repairs
clock-net fanout; the worst Metal1 rail away from the flop run is at 95.4%
of its bar at fast, so the rail margin is thin; and the ECO spends a round
on SRAM inputs that are inside the slew limit but within its margin.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

    make ci

This is what CI runs (`.ci/run`): the lock, design and bench checks of the
sign-off with mutants and coverage, the flow through placement, the early sign-off on the
placed database, the floorplan and scan target check, and the project's own
check scripts with their bad-input cases.

## Hand-off

`make views` writes the hand-off views from the final database of the same
build, and `make signoff` builds them as well:

| file | contents |
|---|---|
| build/views/baldachin_sfb.gds | GDS of the block with the SRAM layouts merged |
| build/views/baldachin_sfb.lef | abstract: die outline, signal pins on Metal2 and Metal3, VDD and VSS taps on TopMetal2, obstructions on Metal1 to TopMetal2 |
| build/views/baldachin_sfb_{slow,typ,fast}.lib | timing model of func mode, one corner each |
| build/views/baldachin_sfb.v | final netlist |
| build/views/baldachin_sfb_{slow,typ,fast}.spef | extracted parasitics |
| build/views/baldachin_sfb_{func,shift}.sdc | constraints of each mode with the port budgets resolved |
| build/flow/results/ihp-sg13g2/baldachin_sfb/base/6_final.odb | routed database |
| build/checks/power_grid/ir_drop.txt, em.txt | static IR and EM reports at peak load, per rail, at 1.0 and 1.25 times peak, typical, slow and fast corners |

doc/integration.rst is the integration guide that goes with them.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file; `sfb_pkg.sv` is generated by `model/gen_pkg.py` |
| model/ | reference model, coefficient and vector generators |
| tb/ | self-checking top-level testbench |
| flow/ | ORFS configuration, SDC by mode, Tcl hooks |
| scripts/ | own checks (floorplan, scan flush, reset, power grid, SRAM clock) |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, constraints, floorplan, verification, review |
| runs/ | run table and run records |
| tests/cases/ | inputs the project writes for its tests |

## Main targets

| target | does |
|---|---|
| `make bench` | lock, design and bench checks |
| `make function` | the above with mutants and coverage |
| `make place` | synthesis, floorplan, placement |
| `make early` | early sign-off on the placed database |
| `make check-floorplan` | floorplan, pin, tap and scan targets |
| `make signoff` | the whole flow to GDS with the ECO, the views, the whole sign-off, own checks (RECORD=1 writes runs/signoff.csv) |

The design is hardened flat, so flat timing across a hierarchy does not
apply.
