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

The picture is the final database of run full-5650bbd, which run
full-1e5e382 rebuilt to the same file (runs/full_1e5e382.rst).

The RTL is frozen at commit 97ad3e6 (HB_TAPS = 11), and the outline was
derived from it for 52% utilisation: core 2,228.64 x 1,485.54 um, die
2,259.36 x 1,515.78 um (3.425 mm², a goal of the locked limits).
doc/floorplan.rst gives the derivation. A later RTL change needs a reason
from a report, a review or a failing test, recorded in runs/.

Run full-1e5e382 (`make signoff RECORD=1` at 1e5e382, one uninterrupted
make from an empty build on a fresh clone) gave **SIGNOFF PASS**: every
sign-off check passed in both modes at the slow, typical and fast corners,
DRC and LVS included, and all five of our own checks passed in the same
run. signoff/pending is empty, so the design is **signed off**. The run
rebuilt the layout of run full-5650bbd exactly. Since that run only our
grid check changed: its own slow and fast corners now read each cell's
supply pin as its bar on the rail, because the IR solver joins the
rectangles of a pin through 1 mOhm links that shorted the rail under every
flop (runs/rail_pin_model.rst).

## Targets

Figures name the run that gave them; runs/README.rst has the run table and
a record of each run. Run full-1e5e382 is `make signoff RECORD=1` at
1e5e382 on the frozen RTL, with sign-off's function checks (bench,
gate-level, coverage, mutants) in the same run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 1.0 sample per cycle | 1.000 | full-1e5e382 |
| setup, func, slow / typ / fast | >= 0 ns | +0.454 / +1.224 / +1.656 ns | full-1e5e382 |
| setup, shift, slow | >= 0 ns | +18.421 ns | full-1e5e382 |
| hold, func, slow / typ / fast | >= 0 ns | +0.069 / +0.045 / +0.039 ns | full-1e5e382 |
| hold, shift, slow / typ / fast | >= 0 ns | +0.069 / +0.045 / +0.039 ns, output hold and removal met | full-1e5e382 |
| clock port skew (worst mode) | 3% of the period or 0.5 ns | 0.858 ns (shift, limit 1.2 ns) | full-1e5e382 |
| clock pin slew, typical | 150 ps | 110.5 ps | full-1e5e382 |
| electrical (slew, load, fanout), antenna | within limits | met | full-1e5e382 |
| static IR drop at 1.25 x peak, per rail | 24 mV | 6.03 mV (fast, the largest current), 4.96 mV (slow); sign-off's own figure 3.87 mV at 1.0 x typical, with linked cell pins | full-1e5e382 (own check) |
| strap, rail and via current at 1.25 x peak | < 70% of LEF DC limit | Metal5 78.8% of that bar, Metal1 rails 49.2%, vias under 20% (fast) | full-1e5e382 (own check) |
| utilisation at the frozen outline | 52% | 52.4% of the routed core | full-1e5e382 (own check) |
| MBIST on all 12 macros, final netlist | pass | passes on the synthesized and the final netlist | full-1e5e382 |
| DRC, LVS | clean | 0 DRC violations; LVS 11 of 11 | full-1e5e382 |
| SRAM clock earliness, slow / fast | 0.75 / 0.35 ns | 1.567 / 0.679 ns | full-1e5e382 (own check) |
| scan flush, four-state reset | pass | 8 chains, 8,641 flops; no control output X after reset | full-1e5e382 (own checks) |
| peak power (workload, typical) | plan: 70 mW | 138.9 mW, 43.6 mW of it clock (fast corner 170.6 mW) | full-1e5e382 |
| placed cells (plan) | about 32,000 | 49,355 routed (43,952 synthesized) at HB_TAPS = 11 | full-1e5e382 |
| global route overflow | 0 | 0 | full-1e5e382 |
| bench | all pass | 15 of 15 bench items on RTL, 22 of 22 gate-level | full-1e5e382 |
| coverage (lines, branches) | 90% | 99.5% of lines, 98.9% of branches | full-1e5e382 |
| mutants | 85% of 30, 70% of 20 | 90%, control 80% | full-1e5e382 |

Sign-off's DRC does not check density. The kit's density deck finds the
block without fill under its minimum density on Activ, Metal1 to Metal5
and TopMetal2, so fill is left to the level above (runs/full_1e5e382.rst).
The slow and fast power and grid figures rest on the kit's SRAM Liberty,
which has no leakage, so their SRAM share is an estimate. Sign-off's own IR
figure comes from its solver with linked cell pins, which shorts the rail
under each cell; our slow and fast drops, with the pins cut to their bar,
were about 11% higher on the same layout.

## Release 1.1

Release 1.1 is the commit that brings this section, with the layout, views
and reports of run full-1e5e382. Its flow, RTL and scripts are those of
1e5e382; since then only runs/, documents and the drop picture have
changed. Run full-1e5e382 gave SIGNOFF PASS and every own check passed in
the same run, so the design is **signed off**, and signoff/pending is
empty. The run rebuilt the database, netlist and views of release 1.0
(run full-5650bbd) exactly, so the comparison of the Liberty model with
the block's own timing (runs/views_5650bbd.rst, within 1 ps for one port
of each interface at every corner) holds for it too. Release 1.0 was not
signed off, because our grid check failed on one Metal1 rail in a run of
scan flops. That figure came from the IR solver's links between the
rectangles of a cell's supply pin; with each pin read as its bar on the
rail, the worst rail is at 49.2% of its bar at fast (runs/rail_pin_model.rst).

Known weaknesses, not sign-off misses: the switch-link capture flops sit far
from the west pins, so the west inputs hold three of the five worst func
setup paths (+0.454 ns); the clock tree builder left a clock net with a
fanout of 16 in one trial placement, and nothing in the flow repairs
clock-net fanout; the block has no fill and is under the kit's minimum
density on Activ and Metal1 to Metal5; a stricter copy of the kit's
antenna deck flags four gates at ratios of 201 to 226 against 200, three of
them inside SRAM macros, where the kit's own deck finds none; our grid
check's typical corner is still sign-off's linked model; and the ECO
spends a round on SRAM inputs that are inside the slew limit but within
its margin.

## Release 1.2 (ECO 1, not cut yet)

ECO 1 adds the W1C register CLIP at 0x09, which records full-scale words
per slot at ingress and per level out of the combiners (doc/eco.rst,
doc/interface.rst). It is a scripted functional ECO on the routed database
of release 1.1. The released RTL, bench and flow are not edited: the RTL
and bench changes are eco/rtl.patch and eco/bench.patch, applied by make to
a copy under build/, and the ECO stage (`make eco1`) patches the release's
6_final.odb in the flow variant eco1. `make signoff` builds both databases
and runs the sign-off command on signoff/baldachin_sfb.toml and on
signoff/baldachin_sfb_eco1.toml, with every own check on both.

Release 1.2 is **not cut yet**, and release 1.1 stays the signed-off
hand-off. A release is cut only from one uninterrupted `make signoff` from
a clean checkout, which has not run with the ECO (about five hours on this
machine). What has run is in runs/eco1_development.rst:

- Run eco1-dev2 (`make eco1` at a7acaa2 on the final database of release
  1.1, md5 c6ab3c4dd21194d6f20adabfc6d1bb03) and its sign-off
  (`make eco1-signoff-run RECORD=1` at 4f87397) gave **SIGNOFF PASS** for
  signoff/baldachin_sfb_eco1.toml: 31 checks passed, DRC 3 of 3, LVS 11 of
  11, equiv 6 of 6, gatesim 24 of 24 with +test=clip, frozen 7 of 7 (cells
  added 473, removed 46, resized 11, moved 0, nets rerouted 1,169) and the
  project's goals on the change 5 of 5.
- Every own check passed on its database: floorplan, scan flush (8 chains,
  8,667 scan flops, 1,080 to 1,085 a chain), the four-state reset check on
  its netlist, the power grid at 1.25 times peak (Metal5 79.4% of the 70%
  bar and 6.06 mV at fast) and SRAM clock earliness (least 0.679 ns at
  fast). Its LEF abstract is the same file as release 1.1's, and its
  Liberty models agree with its own timing within 1.2 ps for one port of
  each interface.
- The first ECO run (eco1-dev) failed sign-off's clock pin slew on two new
  flops (165 ps against 150 at typical). The leaf choice had counted
  unplaced new flops at the origin and took a clock-gate trunk as a leaf.
  a7acaa2 fixed both.
- The CLIP sticky bits are proved on the patched RTL (`make eco1-formal`,
  in CI). The proof covers what the bench cannot see from the ports, a
  clear that wins over a set in the same cycle, which stays listed as a
  bench miss (doc/verification.rst).

![New cells of ECO 1](runs/eco1_cells.png)

The new cells of run eco1-dev2 over the macros (`make eco1-picture`): 26
flops red, 397 cone cells green, 50 repair buffers orange and 46 antenna
diodes grey, each drawn as a 12 um square.

ECO 1 against release 1.1, from the sign-off runs eco1-dev2 and
release-dbd3f63 and our grid check on each:

| figure | release 1.1 | ECO 1 (eco1-dev2) |
|---|---|---|
| setup, func, slow / typ / fast | +0.454 / +1.224 / +1.656 ns | +0.169 / +1.263 / +1.669 ns |
| hold, func, slow / typ / fast | +0.069 / +0.045 / +0.039 ns | +0.066 / +0.046 / +0.039 ns |
| setup, shift, slow | +18.421 ns | +18.389 ns |
| hold, shift, slow / typ / fast | +0.069 / +0.045 / +0.039 ns | +0.066 / +0.046 / +0.039 ns |
| clock port skew | 0.858 ns | 0.857 ns |
| clock pin slew, typical | 110.5 ps | 105.2 ps |
| static IR drop at 1.25 x peak, fast | 6.03 mV | 6.06 mV |
| strap current at 1.25 x peak, fast | Metal5 78.8% of the bar | Metal5 79.4% |
| utilisation | 52.36% | 52.54% |
| power at the workload, typical | 138.87 mW | 139.62 mW |

The worst func paths of the ECO are release paths from the start flop
u_ingress.slot2[1], which lost at least 0.46 ns: the new flop lq_wr_slot[1]
takes its data and sits 520 um away on its gated clock leaf, so the flop's
net gained that wire (runs/eco1_development.rst). Every path meets timing.
Isolating the new branch with a buffer would keep the start paths as they
were and has not been tried.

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
check scripts with their bad-input cases, and the lock, design and bench
checks of ECO 1 on the patched copy with the proof of its CLIP bits.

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
| tests/formal/ | the proof of the CLIP sticky bits |
| eco/ | ECO 1: RTL and bench patches, the list of changed registers, the ECO stage's scripts |

## Main targets

| target | does |
|---|---|
| `make bench` | lock, design and bench checks |
| `make function` | the above with mutants and coverage |
| `make place` | synthesis, floorplan, placement |
| `make early` | early sign-off on the placed database |
| `make check-floorplan` | floorplan, pin, tap and scan targets |
| `make eco1-bench` | lock, design and bench checks of ECO 1 on the patched copy |
| `make eco1` | ECO 1 on the release's routed database, to the variant's GDS |
| `make eco1-build` | `make eco1` and the ECO's views, with the LEF comparison against release 1.1 |
| `make eco1-formal` | proof of the CLIP sticky bits on the patched RTL, and its bad case |
| `make eco1-views-compare` | the ECO's Liberty models against the ECO block's own timing, one port of each interface |
| `make eco1-picture` | runs/eco1_cells.png, the ECO's new cells over the macros |
| `make signoff` | the whole flow to GDS with its ECO rounds, ECO 1 and both sets of views, the sign-off of release 1.1 and of ECO 1, own checks on both databases (RECORD=1 writes runs/signoff.csv) |

The design is hardened flat, so flat timing across a hierarchy does not
apply.
