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

The picture is the placed database of run full-f6c9562 (`make layout-png`).

The RTL was frozen at commit 97ad3e6 (HB_TAPS = 11), and the outline was
derived from it for 52% utilisation: core 2,228.64 x 1,485.54 um, die
2,259.36 x 1,515.78 um (3.425 mm², a goal of the locked limits).
doc/floorplan.rst gives the derivation. Since release 1.1 the RTL has
gained the CLIP status register, the mends of five faults found at the
ports (release 2.0) and a mend of the register port's handshake (release
2.1 below), and the block was laid out again from it with the same flow,
floorplan and outline.

Run full-f6c9562 gave **SIGNOFF PASS**: every sign-off check passed in both
modes at the slow, typical and fast corners, DRC and LVS included, and every
own check and the model comparison passed in the same run. signoff/pending
is empty, so release 2.1 is **signed off**. How the run was made is in
runs/full_f6c9562.rst: its stages up to detailed route and fill come from a
build from an empty folder at b5b9a11, and the ECO stage and everything
after it were built again at 3805180.

## Targets

Figures name the run that gave them; runs/README.rst has the run table and
a record of each run (runs/full_f6c9562.rst for this one).

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 1.0 sample per cycle | 1.000 | full-f6c9562 |
| setup, func, slow / typ / fast | >= 0 ns | +0.420 / +1.222 / +1.632 ns | full-f6c9562 |
| setup, shift, slow | >= 0 ns | +17.407 ns | full-f6c9562 |
| hold, func, slow / typ / fast | >= 0 ns | +0.113 / +0.081 / +0.050 ns | full-f6c9562 |
| hold, shift, slow / typ / fast | >= 0 ns | +0.113 / +0.081 / +0.050 ns, output hold and removal met | full-f6c9562 |
| clock port skew (worst mode) | 3% of the period or 0.5 ns | 0.816 ns (limit 1.2 ns) | full-f6c9562 |
| clock pin slew, typical | 150 ps | 137.7 ps | full-f6c9562 |
| electrical (slew, load, fanout), antenna | within limits | met | full-f6c9562 |
| static IR drop at 1.25 x peak, per rail | 24 mV | 6.14 mV (fast, the largest current), 5.04 mV (slow); sign-off's own figure 3.89 mV at 1.0 x typical, with linked cell pins | full-f6c9562 (own check) |
| strap, rail and via current at 1.25 x peak | < 70% of LEF DC limit | Metal5 78.6% of that bar, Metal1 rails 42.2%, vias under 20% (fast) | full-f6c9562 (own check) |
| utilisation at the frozen outline | 52% | 52.4% of the routed core | full-f6c9562 (own check) |
| MBIST on all 12 macros, final netlist | pass | passes on the synthesized and the final netlist | full-f6c9562 |
| DRC, LVS | clean | 0 DRC violations; LVS 11 of 11 | full-f6c9562 |
| SRAM clock earliness, slow / fast | 0.75 / 0.35 ns | 1.381 / 0.605 ns | full-f6c9562 (own check) |
| scan flush, four-state reset | pass | 8 chains, 8,694 flops; no control output X after reset | full-f6c9562 (own checks) |
| peak power (workload, typical) | plan: 70 mW | 137.5 mW, 42.4 mW of it clock (fast corner 168.9 mW) | full-f6c9562 |
| placed cells (plan) | about 32,000 | 49,605 routed (44,482 synthesized) at HB_TAPS = 11 | full-f6c9562 |
| global route overflow | 0 | 0 | trial-b5b9a11 (same global route) |
| bench | all pass | 16 of 16 bench items on RTL, 24 of 24 gate-level | full-f6c9562 |
| coverage (lines, branches) | 90% | 99.5% of lines, 98.9% of branches | full-f6c9562 |
| mutants | 85% of 30, 70% of 20 | 90%, control 85% | full-f6c9562 |
| Liberty model against the block, one port of each interface | own tolerance 5 ps | 3.2 ps largest difference | full-f6c9562 (views-compare) |

Sign-off's DRC does not check density. The kit's density deck finds the
block without fill under its minimum density on Activ, Metal1 to Metal5
and TopMetal2, so fill is left to the level above (runs/full_1e5e382.rst,
not run again on this layout). The slow and fast power and grid figures
rest on the kit's SRAM Liberty, which has no leakage, so their SRAM share
is an estimate. Sign-off's own IR figure comes from its solver with linked
cell pins, which shorts the rail under each cell; our slow and fast drops
read each pin as its bar on the rail.

## Release 2.1

Release 2.1 is the layout of run full-f6c9562. Against release 2.0 it
changes:

- The register port. A request whose reg_req is seen low before reg_ack
  keeps its request level until its own acknowledge has come back, then
  falls without reg_ack, and the next request is taken only once that
  acknowledge has fallen. Before, the acknowledge of a repeat that a core
  reset caused, or of any dropped access, could end the host's next request
  with read data that had changed a few nanoseconds before
  (doc/design_review.rst, MR-12). doc/interface.rst states when a request is
  taken, that reg_ack comes at the third cfg_clk edge after that or later
  and only at an edge that sees reg_req high, and the outcome of every
  dropped or interrupted request.
- The ECO rounds split a clock buffer over its fanout limit. The tree
  builder had left two buffers of one gated clock driving 16 loads against
  the kit's limit of 8.
- The bench checks in every run that reg_ack rises only at an edge that
  sees reg_req high and not before the third edge, and has two more runs,
  reg_early_ack (fails on release 2.0's register port) and reg_drop.

The review of the change found five points in the documents (MR-17 to
MR-21), all fixed there. Open: a core reset clears reg_ack without a cfg_clk
edge (MR-11, the host must synchronise reg_ack if it lets core_rst_n fall
during an access); the documents do not give the last output after run is
cleared (MR-16); in test mode cfg_rst_n must stay low for 8 core_clk cycles
(MR-20, a rule for the tester that no run covers); the margin after a cfg
reset alone rests on the clock ratio derived in doc/constraints.rst and is
not simulated at other ratios; the bench weaknesses and the six mutant
survivors listed in doc/verification.rst; the four-cycle credit bound is
checked only indirectly at the ports; the LEF abstract equals release
2.0's byte for byte (md5) but was not compared with release 1.1's; and the
block has no fill (see above).

## Release 2.0

Release 2.0 (run full-b3ec120 at b3ec120, **signed off**) added CLIP and the
mends of five faults found at the ports (MR-1 to MR-16). Its figures and
record are in runs/full_b3ec120.rst.

ECO 1's patches and scripts (eco/, eco1.mk, signoff/baldachin_sfb_eco1.toml,
design_eco1.json) are no longer part of the build or of CI. They stay in the
tree and run at commit a86742c, where the Makefile still includes eco1.mk;
runs/eco1_development.rst records what they gave.

## Release 1.1

Release 1.1 (run full-1e5e382 at 1e5e382, **signed off**) was the frozen RTL
without CLIP. Its figures and record are in runs/full_1e5e382.rst; the
targets table above gave them until release 2.0.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

    make ci

This is what CI runs (`.ci/run`): the lock, design and bench checks of the
sign-off with mutants and coverage, the flow through placement, the early sign-off on the
placed database, the floorplan and scan target check, the project's own
check scripts with their bad-input cases, and the proof of the CLIP sticky
bits (`make formal-clip`).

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
| build/checks/final/power_grid/ir_drop.txt, em.txt | static IR and EM reports at peak load, per rail, at 1.0 and 1.25 times peak, typical, slow and fast corners |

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
| tests/formal/ | the proof of the CLIP sticky bits |
| eco/ | ECO 1's patches and scripts, outside the build, run at a86742c |

## Main targets

| target | does |
|---|---|
| `make bench` | lock, design and bench checks |
| `make function` | the above with mutants and coverage |
| `make place` | synthesis, floorplan, placement |
| `make early` | early sign-off on the placed database |
| `make check-floorplan` | floorplan, pin, tap and scan targets |
| `make formal-clip` | proof of the CLIP sticky bits, and its bad case |
| `make views` | hand-off views from the final database |
| `make views-compare` | the Liberty models against the block's own timing, one port of each interface |
| `make layout-png` | runs/layout.png from the placed database |
| `make signoff` | the whole flow to GDS with its ECO rounds and the views, the sign-off, every own check and the model comparison (RECORD=1 writes runs/signoff.csv) |

The design is hardened flat, so flat timing across a hierarchy does not
apply.
