ECO 1 development
=================

ECO 1 (the CLIP register, doc/eco.rst) was built up in one working
session beside a rebuild of release 1.1 (``make signoff RECORD=1`` at
dbd3f63 on a fresh clone, run release-dbd3f63 below). Until that rebuild
had its final database, the ECO stage was tried on its earlier databases.
None of the figures below is a sign-off figure of release 1.2, and no
``signoff run`` of the ECO configuration beyond its lock, design and bench
checks has been made.

Release 1.1 rebuilt
-------------------

Run release-dbd3f63 is ``make signoff RECORD=1`` at dbd3f63 (release 1.1)
on a fresh clone with an empty build folder, started at 14:39. It reached
its final database at 18:28, much later than run full-1e5e382 (3 hours
for the whole run), because the ECO trials and bench and check simulations
shared the cores with it. The md5 of its databases:

==================  ================================
file                md5
==================  ================================
3_place.odb         655ee09e4d82c6163e9234bc924d4d3e
4_cts.odb           72f55072edfba68c784369d1d14a98d7
5_1_grt.odb         d806813de3d82e1ae21278e4507d1826
5_2_route.odb       f3fc4d6c48410d303de04aae1538c0bb
6_final.odb         c6ab3c4dd21194d6f20adabfc6d1bb03
6_final.v           77c7f4fe130133ca19de1fb172765495
==================  ================================

No md5 of run full-1e5e382 was kept, so these cannot be compared with it.
They are the reference for the next rebuild. Its ECO rounds gave the
slack of full-1e5e382 (func setup +0.454 ns slow, +1.648 fast, hold
+0.069 and +0.039 after the last round). Sign-off's lock check fails it,
since the lock now holds signoff/baldachin_sfb_eco1.limits.toml, which
dbd3f63 predates. Every other check passed:

::

  PASS  drc          3 of 3 items passed, 4836 s
  SIGNOFF FAIL baldachin_sfb (not signed off): 29 passed; failed: lock; not applicable: frozen, rebuilt, levels, record

The run's own checks had not finished when this record was written.

Where CLIP is read
------------------

The plan puts CLIP into the page-0 read select. Synthesised with the
release's settings, that select shares its gates with the DRAINED decode,
so copying the fan-in cones of the changed read registers copies that
decode as well. CLIP now joins at the read hold stage, behind a select flop
of its own, and the page-0 select is not changed.

==============================  ===============  ==============  ==========  ============
form of the RTL patch           patched synth    cone cells      new flops   dead cells
                                (cells)          copied                      predicted
==============================  ===============  ==============  ==========  ============
CLIP in the page-0 case         44,130           770             25          47
CLIP at the read hold           43,940           397             26          39
==============================  ===============  ==============  ==========  ============

The release's own synthesis has 43,952 cells, so the change in total cell
count says nothing about the change itself. The ECO's goals count the
cones and dead cells instead (eco/scripts/cone_patch.py).

Patch on the clock-tree database
--------------------------------

eco_patch.tcl without its routing part, on 4_cts.odb of run
release-dbd3f63, with slack from placement estimates:

- 26 scan flops and 397 cone cells created, 46 cells removed without loads
  (buffers, inverters, nand2, nand3, o21ai);
- chains from 1,080 to 1,081 flops before and 1,080 to 1,084 after;
- every new flop on a clock leaf with room under the fanout limit;
- before the repair, the worst new path was -1.32 ns at slow, from
  ``u_ingress.lq_wr_data`` (a clock-gated flop 0.85 ns later than the
  capture leaf, whose output drives the four leaf macros) through eleven
  gates of the full-scale decode to ``u_ingress.clip_slot``, and the scan
  links to new flops had hold misses down to -0.70 ns;
- the repair before routing added 51 buffers and resized 16 start cells,
  of which 12 kept their new size in place and 4 were given their own cell
  back; a setup miss of -0.115 ns on ``u_ingress.held[87]`` and hold misses
  of -0.036 ns remained on estimates.

The first trials hung new flops on any net of the clock tree, which put
three of them on nets of the early SRAM branch, and took scan positions by
distance alone. New flops now join only nets that drive sinks alone, and
scan positions prefer neighbours on the flop's own leaf.

Patch with routing on the routed database
-----------------------------------------

The whole patch, on 5_3_fillcell.odb of run release-dbd3f63 (routed and
filled, before the release's ECO rounds), at six threads beside the
release's own detailed routing: 700 nets lost their wires, and detailed
routing went from 4,650 violations after its first pass to none. The
antenna check then found 32 nets, 2 after one repair and none after the
second. Each of these detailed routes took 10 to 25 minutes on the loaded
machine. The trial was stopped before its ECO rounds to give the release's
rebuild the cores. It ran an earlier form of the scripts, without the
repair before routing.

Patch on the final database of release 1.1
------------------------------------------

``make eco1`` at cccbf5b on 6_final.odb of run release-dbd3f63, eight
threads, beside that run's own sign-off:

- 26 scan flops and 397 cone cells created; 46 cells and one antenna diode
  removed without loads (buffers, inverters, nand2, nand3, o21ai), against
  39 cells that the released synthesis predicts;
- the new flops on 18 clock leaves, at most three on one, and three or
  four in each chain but the last, which then hold 1,080 to 1,084 flops;
- repair before routing, on estimates: setup from 20 endpoints over to
  +0.013 ns (43 buffers, 29 cells sized), hold to -0.005 ns
  (``u_sequencer.captured[59]``, a scan input) with 8 hold buffers; of 17
  start cells that the repair sized up, 12 kept the new size in place and 5
  had no room and got their own cell back;
- 755 nets routed again: detailed routing from 1,315 violations to none,
  then 39 antenna violations, 3 after the first repair and none after the
  second, and 4 more after the route that followed, repaired in turn.

The patch ran from 18:32 to 19:36 on eight threads beside the release's
sign-off run, most of it in four detailed routes (one, then one after each
antenna repair). The first round of the ECO then extracted the patched database
as sign-off does:

====================  ===============  ===============  ==============  ==============
mode                  setup slow       hold slow        setup fast      hold fast
====================  ===============  ===============  ==============  ==============
func                  -0.148           +0.076           +1.664          +0.020
shift                 +18.365          +0.076           +21.615         +0.020
====================  ===============  ===============  ==============  ==============

The setup misses are all on new paths, from the leaf write registers to
``u_ingress.clip_slot[6]`` (-0.15 ns), ``clip_slot[2]``, ``[3]`` and
``[4]``, and to ``clip_node[0]`` (-0.06 ns). Three pins are over their
fanout limit: ``u_ingress.lq_wr_data[24]`` (12 against 8, a start flop whose
net gained the decode's loads) and two of the repair's buffers. No start
path came within the eight worst. Round 1 repaired them, routed 13 nets
again and repaired one antenna, and the extraction of round 2 showed
nothing over:

====================  ===============  ===============  ==============  ==============
mode                  setup slow       hold slow        setup fast      hold fast
====================  ===============  ===============  ==============  ==============
func                  +0.189           +0.076           +1.664          +0.020
shift                 +18.365          +0.076           +21.615         +0.020
====================  ===============  ===============  ==============  ==============

The worst path of that extraction was not read. These are the flow's
figures on its own extraction, not sign-off's. Fill, the final database
and the GDS were being written when this record was written.

Frozen check and goals on the patched database
----------------------------------------------

``signoff run --only frozen,goals`` on a copy of the ECO configuration
whose files.odb named 5_eco1_patch.odb (the patch before its rounds, with
no fill), first with an empty except list:

::

  FAIL  frozen       4 of 6 items passed, 124 s
          fail placement: 46 changes: _54333_ (removed), _54334_ (removed), ...
          fail clock_tree: 26 changes: clip_node[0]$_DFF_PN0_ (added), ...

The tool's figures were cells_added 478, cells_removed 46, cells_resized
12, cells_moved 0 and nets_rerouted 1,382, and the three goals on the
change passed (the other two goals need the bench and the layout, which an
``--only`` run leaves out). The removed fill cells are not counted. With the
except list that eco/scripts/frozen_except.py writes from the patch report
(the 46 removed gates and the 26 new clock sinks), the same check passed 7
of 7 items.

Bench and lock
--------------

``make eco1-bench`` at d2accca: lock 2 of 2 items, design, and bench 16 of
16 items passed on the patched copy (12 runs, +test=clip included).
``signoff run --only lock`` of the ECO configuration: 2 of 2 items passed.

Finish, views and sign-off of eco1-dev
--------------------------------------

The finish of eco1-dev (final report and GDS, from its routed and filled
database) was run to its end with ``make eco1-build NUM_CORES=4`` at
e12f730, and its views were written. A clean ``make signoff RECORD=1`` at
e12f730 ran beside it and was stopped in its detailed route once the
sign-off below had shown a fault in the ECO scripts that it would have
repeated. The LEF abstract came out the same file as release
1.1's (md5 ba7bf1c8e91af97b8ba5b3388ed9f999). Our own checks on its
database passed: floorplan, scan flush (8 chains, 8,667 scan flops), the
four-state reset check on its netlist and SRAM clock earliness (least
0.682 ns at fast, u_lq0.u_sram/u_ram).

``make eco1-signoff-run SIGNOFF_JOBS=6`` (without --record) on it:

::

  SIGNOFF FAIL baldachin_sfb_eco1 (not signed off): 30 passed; failed: clocks, record; not applicable: rebuilt, levels
  FAIL  clocks       11 of 13 items passed
          fail slew/func/typ_1p20V_25C: 165.25 ps (at most 150), u_regport.clip_bits[8]$_DFF_PN0_/CLK; 2 of 8667 pins over
          fail slew/shift/typ_1p20V_25C: 165.25 ps (at most 150), u_regport.clip_bits[8]$_DFF_PN0_/CLK; 2 of 8667 pins over

Every other check passed, DRC (3 of 3, 4,286 s), LVS (11 of 11), equiv
(6 of 6), gatesim (24 of 24, +test=clip included), frozen (7 of 7) and
goals (5 of 5) among them. The record check failed because runs/signoff.csv
had no row of the ECO configuration yet; a run with --record writes them.
Sign-off's figures: func setup +0.189 ns slow, +1.670 fast; hold +0.076 /
+0.020 ns; port skew 0.853 ns; power 139.74 mW; utilisation 52.55%; cells
added 485, removed 46, resized 12, moved 0, nets rerouted 1,315.

The two pins over were clip_bits[8] and clip_slot[7]. Both had joined
delaynet_41_core_clk, a net of the core_clk delay line that feeds two clock
gates, with its driver at (1522.6, 347.8) and the flops placed at (773.8,
189.0) and (1033.9, 192.8). The leaf choice took the middle of a net's
sinks, and counted new flops that were not placed yet at the origin, so
each new flop on that net pulled its middle towards the core's corner and
the next flop followed it. a7acaa2 counts new flops at their targets and
takes no net that feeds clock gates as a leaf.

Run eco1-dev2: the ECO with the leaf fix
----------------------------------------

``make eco1`` at a7acaa2 on the same release database (md5
c6ab3c4dd21194d6f20adabfc6d1bb03), eight threads, with nothing else heavy
on the machine. The patch ran from 22:18 to 22:54, round 1 to 23:12,
round 2 to 23:15, and the finish with GDS to 23:26.

- The same 26 scan flops and 397 cone cells, and the same 46 gates and one
  diode removed, so the committed except list is unchanged
  (eco/scripts/frozen_except.py on the new report gives the same 72 names).
- Every new flop is on a leaf that drives only register clock pins, at
  most 8 loads, with sinks within 110.6 um of half perimeter (the widest is
  read_clip_page on the read-select branch of the register file); none is
  on a delay-line net. Chains after the patch: 1,080 to 1,085 flops.
- Repair before routing added 46 buffers (3 for hold). Of 16 start cells
  that it sized, 11 kept the new size in place and 5 got their own cell back.
- 721 nets routed again: detailed routing from 3,626 violations to none in
  13 minutes, then 25 antenna violations, repaired with 46 diodes and a
  jumper, and routed again clean.

=================  ===============  ===============  ==============  ==============
extraction         setup slow       hold slow        setup fast      hold fast
=================  ===============  ===============  ==============  ==============
round 1, func      +0.149           +0.065           +1.660          +0.039
round 1, shift     +18.384          +0.065           +21.621         +0.039
round 2, func      +0.169           +0.066           +1.661          +0.039
round 2, shift     +18.385          +0.066           +21.622         +0.039
=================  ===============  ===============  ==============  ==============

Round 1 found two pins over their limits and eight setup endpoints within
its margin, repaired them and routed 20 nets again; round 2 found nothing
over. The release's fill came back except 821 cells that gave way to new
ones. These are the flow's figures on its own extraction.

The views were written from the ECO database. The LEF abstract is the same
file as release 1.1's (md5 ba7bf1c8e91af97b8ba5b3388ed9f999). ``make
eco1-views-compare`` put the ECO's Liberty models beside the ECO block's
timing under the models' conditions, within 1.2 ps everywhere:

===============  ===============  ===============  ===============  ===============
port             quantity         slow, lib / STA  typ, lib / STA   fast, lib / STA
===============  ===============  ===============  ===============  ===============
sw_valid         setup            -2.258 / -2.258  -1.456 / -1.456  -1.032 / -1.032
sw_valid         hold             2.367 / 2.367    1.519 / 1.519    1.076 / 1.076
sw_credit_valid  clock_to_output  4.319 / 4.320    2.700 / 2.701    1.827 / 1.828
fmt_valid        clock_to_output  4.372 / 4.373    2.729 / 2.729    1.847 / 1.848
reg_addr[0]      setup            -0.077 / -0.077  -0.067 / -0.067  -0.052 / -0.052
reg_addr[0]      hold             0.207 / 0.207    0.147 / 0.147    0.089 / 0.089
reg_rdata[0]     clock_to_output  1.678 / 1.678    1.061 / 1.062    0.704 / 0.704
===============  ===============  ===============  ===============  ===============

The same comparison on release 1.1's views (run release-dbd3f63) gave
sw_valid setup -2.164 and hold 2.272 ns at slow, sw_credit_valid 4.302,
fmt_valid 4.327 and reg_rdata[0] 1.676 ns, so the ECO moves fmt_valid 45 ps
later (its flop gained the level-3 decode as a load), sw_credit_valid 17 ps
later, and the sw_valid window 94 ps (setup) and 95 ps (hold) later,
because the repair sized up the input buffer of sw_valid in place
(input2098, sg13g2_buf_1 to sg13g2_buf_4). The register port is within 2 ps.

Own checks on the ECO database: floorplan pass; scan flush pass (8 chains,
8,667 scan flops); four-state reset on the ECO netlist pass; SRAM clock
earliness pass (least 0.679 ns at fast, u_lq0.u_sram/u_ram).

Sign-off of eco1-dev2
---------------------

``make eco1-signoff-run RECORD=1`` at 4f87397 on the database of run
eco1-dev2, eight jobs, with a CI trial on other cores for part of the time
(DRC 4,131 s):

::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       13 of 13 items passed
  PASS  drc          3 of 3 items passed, 4131 s
  PASS  lvs          11 of 11 items passed
  PASS  goals        5 of 5 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS baldachin_sfb_eco1: 31 passed; not applicable: rebuilt, levels, record

The tool's frozen figures: cells added 473, removed 46, resized 11, moved
0, nets rerouted 1,169 (goals: added at most 846, removed at most 78, moved
0). The rows of baldachin_sfb_eco1 in runs/signoff.csv come from this run.
Our grid check on its sign-off folder passed as well (``make
check-power-grid`` with the ECO's database and run).

Against release 1.1, from ``scripts/compare_runs.py`` on the sign-off
folders and grid checks of runs release-dbd3f63 and eco1-dev2 (the table is
its output):

===========================  =============================  ==================  ========
figure                       release 1.1 (release-dbd3f63)  ECO 1 (eco1-dev2)   change
===========================  =============================  ==================  ========
func setup, slow             +0.454 ns                      +0.169 ns           -0.285
func hold, slow              +0.069 ns                      +0.066 ns           -0.003
func setup, typ              +1.224 ns                      +1.263 ns           +0.039
func hold, typ               +0.045 ns                      +0.046 ns           +0.001
func setup, fast             +1.656 ns                      +1.669 ns           +0.013
func hold, fast              +0.039 ns                      +0.039 ns           +0.000
shift setup, slow            +18.421 ns                     +18.389 ns          -0.032
shift hold, slow             +0.069 ns                      +0.066 ns           -0.003
shift setup, typ             +20.464 ns                     +20.446 ns          -0.019
shift hold, typ              +0.045 ns                      +0.046 ns           +0.001
shift setup, fast            +21.640 ns                     +21.630 ns          -0.010
shift hold, fast             +0.039 ns                      +0.039 ns           +0.000
port skew                    0.858 ns                       0.857 ns            -0.001
clock pin slew               110.5 ps                       105.2 ps            -5.3
utilization                  52.36 %                        52.54 %             +0.17
power at the workload        138.87 mW                      139.62 mW           +0.75
wire on Metal1               0.0 um                         0.0 um              +0.0
wire on Metal2               493138.3 um                    511151.0 um         +18012.7
wire on Metal3               1170445.5 um                   1221008.6 um        +50563.1
wire on Metal4               456536.5 um                    459928.4 um         +3392.0
wire on Metal5               600426.6 um                    593856.9 um         -6569.7
wire on TopMetal1            0.0 um                         0.0 um              +0.0
wire on TopMetal2            0.0 um                         0.0 um              +0.0
vias                         379734                         384486              +4752
IR drop 1.25x, slow VDD      4.96 mV                        4.98 mV             +0.02
IR drop 1.25x, slow VSS      4.91 mV                        4.94 mV             +0.03
current density 1.25x, slow  65.2% (Metal5 VDD)             65.8% (Metal5 VDD)  +0.6
IR drop 1.25x, fast VDD      6.03 mV                        6.06 mV             +0.03
IR drop 1.25x, fast VSS      5.99 mV                        6.02 mV             +0.03
current density 1.25x, fast  78.8% (Metal5 VDD)             79.4% (Metal5 VDD)  +0.6
===========================  =============================  ==================  ========

Current density is the worst layer's share of 70% of its LEF limit.

Five func paths with least setup slack at the slow corner, release 1.1 (release-dbd3f63):

==========  ========  ==========================================  ==================================
slack (ns)  group     from                                        to
==========  ========  ==========================================  ==================================
+0.4543     core_clk  sw_valid                                    u_ingress.link_valid$_DFF_PN0_
+0.5339     core_clk  u_ingress.g_slot[2].enable_field$_DFF_PN0_  u_ingress.occupancy[4]$_DFFE_PN0P_
+0.6118     core_clk  sw_slot[1]                                  u_ingress.link_slot[1]$_DFF_PN0_
+0.6153     core_clk  sw_slot[0]                                  u_ingress.link_slot[0]$_DFF_PN0_
+0.6281     core_clk  u_sequencer.p3_loaded[2]$_DFF_PN0_          u_sequencer.p4_read[2]$_DFF_PN0_
==========  ========  ==========================================  ==================================

Five func paths with least setup slack at the slow corner, ECO 1 (eco1-dev2):

==========  ========  ==================================  ================================
slack (ns)  group     from                                to
==========  ========  ==================================  ================================
+0.1693     core_clk  u_ingress.slot2[1]$_DFF_PN0_        u_ingress.held[54]$_DFF_PN0_
+0.1992     core_clk  u_ingress.slot2[1]$_DFF_PN0_        u_ingress.held[53]$_DFF_PN0_
+0.3585     core_clk  u_ingress.lq_wr_data[24]$_DFF_PN0_  u_ingress.clip_slot[6]$_DFF_PN0_
+0.3849     core_clk  u_ingress.slot2[1]$_DFF_PN0_        u_ingress.held[52]$_DFF_PN0_
+0.4154     core_clk  u_ingress.lq_wr_data[24]$_DFF_PN0_  u_ingress.clip_slot[4]$_DFF_PN0_
==========  ========  ==================================  ================================

Only signal wiring on Metal2 to Metal5 changed: no wire was added on
Metal1, TopMetal1 or TopMetal2. Fill returned on the layers it had.

The worst paths of the ECO are not its new ones. The new flop
u_ingress.lq_wr_slot[1] takes its D from the start flop u_ingress.slot2[1]
at (209.3, 415.8), but sits at (565.0, 574.6), among the sinks of the one
leaf of its gated clock that the patched synthesis gives it (net13485,
beside u_ingress.lq_wr_unit). About 520 um of new wire on slot2[1]'s Q net,
which is driven by an sg13g2_sdfrbpq_1, brings its load to 96 fF and its
slew to 0.61 ns, and its untouched paths to held[52..54] become the worst
three at +0.169 to +0.385 ns, against more than +0.63 ns in the release.
The new flag paths follow at +0.359 ns. The repair sized slot2[1] up, but
the larger flop did not fit in place and got its own cell back (one of the
five restored in the patch report). A flop placed at the leaf trades a
long data wire for a short clock wire; a buffer at slot2[1] for the new
branch, or the flop placed nearer its data with a longer clock wire, would
keep the start path as it was. Neither has been tried. All paths meet, and
sign-off passed.

A second run of the patch with a rule that returns start cells made smaller
to their own cell (eco1-dev3) was stopped in its first detailed route: its
patch report was the same as eco1-dev2's, since the repair had made no
start cell smaller, and the rule was withdrawn.

Not run
-------

No uninterrupted ``make signoff`` from a clean checkout has run with the
ECO, so release 1.2 is not cut. The ECO of runs eco1-dev and eco1-dev2 was
built on the database of run release-dbd3f63 in a build folder that also
held development trials, not by the release's own make. The ECO's
sign-off ran on its own, not beside the release's. The scan flush and the
four-state reset check were run on the ECO database, the chains' order was
not traced by any other means, and no ATPG was run.
