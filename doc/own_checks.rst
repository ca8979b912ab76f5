Own checks
==========

Sign-off does not trace scan chains, does not look for unknown outputs after
reset, compares no strap or via current with the LEF limits and does not
measure how early the SRAM clocks arrive. Four scripts of our own cover these
targets, a proof covers the CLIP sticky bits that the bench cannot see, and a
comparison holds the Liberty models to the block's timing. Each is a make
target, run from the project's root, and
each fails with a message on a missing input, a line it cannot parse, a crash
or a time-out. It never reports a pass for a step that did not run.

==================  ===================================  =============================
target              script                               reads
==================  ===================================  =============================
check-scan          ``scripts/scan_flush/run.sh``        a placed or later database
check-reset-x       ``scripts/reset_xcheck.sh``          the RTL of ``design.json``, or
                                                         a final netlist
check-power-grid    ``scripts/check_power_grid.py``,     a signoff run with the checks
                    ``scripts/power_corner.tcl``         power, ir and parasitics
check-sram-clock    ``scripts/sram_clock_arrival.tcl``   a database after the clock
                                                         tree, and ``func.sdc``
formal-clip         ``tests/formal/clip/run.sh``         ``rtl/``
views-compare       ``flow/scripts/views_compare.tcl``,  the hand-off views and the
                    ``scripts/views_compare.py``         final database
check-own-selftest  ``tests/cases/*/run.sh``             the bad cases below
==================  ===================================  =============================

Scratch files go to ``build/checks/`` unless CHECKS_WORK names another
folder. The database, netlist and sign-off run of each check can be given on
make's command line (SCAN_DB, RESET_NETLIST, POWER_RUN, SRAM_DB,
FLOORPLAN_DB), so that ``make signoff`` runs every check on the final
database, into build/checks/final.

Scan shift
----------

We write the netlist of the database with OpenROAD (``write_verilog``) and
follow each chain from test_scan_in[k] over the SCD pins, through buffers on
the scan path, to find its length. Icarus then simulates the netlist with the
kit's cell models and the kit's SRAM models (``FUNCTIONAL``).

- test_mode and test_scan_en are 1 throughout. The reset pins are held low
  for four shift cycles and released, since in test_mode they reach the
  flops directly.
- Chain k shifts a one-hot byte and a one-cold byte that name k, then a
  13-bit Barker code. No pattern matches another chain's, or its own at
  another shift, even against flops that reset left at 0.
- A chain passes when its pattern arrives whole and in order at
  test_scan_out[k] after exactly its traced length. The lengths must also add
  up to every scan flop of the netlist.

By default the check takes the latest of ``6_final``, ``5_route``, ``4_cts``
and ``3_place``, and ``SCAN_DB`` names another.

The kit's models update a flop's Q in the same time step as its clock. A flop
deeper in the clock tree then samples its neighbour's new value, and the chain
loses a bit. The script therefore compiles a copy of the models with 100 ps on
every flop and latch output. On a trial clock tree built in the scratch
folder, every chain came out 32 to 82 shifts short without that delay and
correct with it.

Reset with unknown state
------------------------

Icarus simulates the RTL four-state, with the kit's SRAM models
(``FUNCTIONAL``) and the kit's models for the clock gate and clock mux cells.
The link is quiet, no register is written and test_mode is 0.

1. Both resets are asserted at time 0 and held for 32 core_clk cycles.
2. From the fourth cycle on, once the synchronous reset of the credit outputs
   has had a clock edge, the outputs are sampled at every falling edge of
   core_clk.
3. Both resets are released together, and 1,000 more cycles are sampled.

Every sample of sw_ready, sw_credit_valid, sw_credit_slot, fmt_valid,
fmt_sof, reg_ack and test_scan_out must be 0 or 1.

With RESET_NETLIST the same bench simulates that gate-level netlist with the
kit's cell models, and flop and latch outputs get 100 ps of delay, as in the
scan flush. test_scan_out is not judged there and a line says so: scan chain
2 ends on a BIST capture flop that has no reset by design, so the port is
unknown after reset in every netlist, while in the RTL it is tied to 0. It
carries nothing in func mode. Icarus runs with
``-gsupported-assertions``, and any line from the simulation other than the
testbench's own, such as an ``$error`` of the RTL, fails the check.

Strap current and static drop
-----------------------------

The targets hold at the slow corner (1.08 V, 125 C) and at peak load, which
we take to be the workload. Sign-off's own drop analysis runs at the typical
corner only, so the script analyses two more corners itself:

=======  =======  ========================  =========================  ===================
corner   supply   standard cells            SRAM macros                parasitics
=======  =======  ========================  =========================  ===================
typ      1.20 V   sign-off's ``ir`` run       sign-off's ``ir`` run        sign-off's ``ir`` run
slow     1.08 V   ``slow_1p08V_125C``       ``slow_1p08V_125C``        ``slow_1p08V_125C``
fast     1.32 V   ``fast_1p32V_m40C``       ``fast_1p32V_m55C``        ``fast_1p32V_m40C``
=======  =======  ========================  =========================  ===================

For slow and fast, ``scripts/power_corner.tcl`` runs in one OpenROAD session
per corner, both beside the dump of the supply shapes. It reads the
corner's Liberty, the run's ``layout/final.odb`` (as a DEF, with the cell
LEF described below), the corner's SPEF, the
port loads of ``power/ports.sdc`` and the workload's pin activity of
``activity/activity.tcl``, the same inputs sign-off's power check uses. The
macros' read-data arcs are made combinational in scratch copies of their
Liberty, as in sign-off's own copies. Then ``analyze_power_grid`` runs for
each net with the technology LEF's resistances and the TopMetal2 taps as the
only sources. At the typical corner this gave 140.52 mW and 4.60 mV on VDD
against sign-off's 141.22 mW and 4.62 mV (run full-aab7ca4), so the two
analyses agree within 0.5%. Metal resistance is taken at its LEF value at
every corner. It rises at 125 C, and the slow corner's drop leaves that out.

The solver gives every rectangle of a cell's supply pin a node of its own
and joins them all at the instance through links of 1 mOhm (OpenROAD's
PSM, ``IRNetwork::generatePolygonsFromITerms`` and ``TermConnection``). A
cell's supply pin is a bar on the rail with stubs into the cell, and in
the layout the stubs meet only through that bar, which is the rail. The
links therefore short the rail under each cell, from its first stub to its
last: about 15 um under an sg13g2_sdfrbpq_1. In a row of such flops only
the pieces of rail between two cells' stubs keep their resistance, and the
solver puts the row's whole east-west current through them
(runs/rail_current_trial.rst). Our two corners therefore read the cells
from a run-time copy of the platform's cell LEF in which every supply pin
keeps only the Metal1 rectangle that spans the whole cell width, so that a
cell draws its current at the centre of its bar and the rail keeps its own
resistance. The copy is written to the work folder on every run, and a
supply pin with no such bar, or with a line in its port that the script
does not read, stops the check. The macros' supply pins keep all their
shapes, since a macro's pins do meet inside it. Sign-off's typical corner
is read as it is, with the links, so its Metal1 figures and its drop are
reported only. On the layout of run full-5650bbd the model raised the
worst drop at fast from 5.42 to 6.03 mV and lowered the worst rail from
149.0% to 49.2% of the bar (runs/rail_pin_model.rst).

The corner with the largest supply current (power over supply voltage) is
found from the three. The targets are judged at the slow corner and at that
one, and the typical figures are reported only. Every current and drop is
multiplied by 1.25.

- A segment on one layer is compared with 70% of that layer's
  DCCURRENTDENSITY in the technology LEF, in mA per um. Its width is the
  narrower side of the widest supply shape that holds both of its ends.
- A strap that is drawn as several abutting shapes (a macro strap and its
  bridge across a gap) can hold one segment end to end. Such a segment
  counts when the shapes touch in a chain from one end to the other, and
  its width is that of the narrowest shape of the chain.
- A segment between layers belongs to the nearest via of that layer pair,
  which must lie within 2 um. The solver merges the cuts of one via into a
  few connections, so the via's current is taken as split evenly over all its
  cuts and compared with 70% of the cut layer's limit, in mA per cut.
- The worst static drop of each rail, multiplied by 1.25, must stay under
  24 mV. It must agree within 2% with the drop in the solver's own report,
  which guards the parser.
- A tap's current is the sum over its TopVia2 connections. Every tap must
  carry current, and the taps of a rail together must carry the current
  drawn at that corner within 1%, which shows that the current file is
  whole. The solver holds every node of a tap at the supply, so TopMetal2
  itself carries no current in its model.

At the typical corner, Metal1 segments that leave a rail run in the cells'
own supply pins, which the solver merges with the rails, and at every
corner Metal4 segments inside a macro run in its pins. Both are counted and
left out. A segment that lies on no supply
shape anywhere else stops the check, and so does a corner session that did
not finish.

The reports go to ``build/checks/power_grid``: ``ir_drop.txt`` gives the
power, current and worst drop of each rail at each corner, at 1.0 and 1.25
times peak, with the instance pin where it lies. ``em.txt`` gives, per
corner and rail, the worst segment or via of every layer against its bar and
the current of each tap. The whole check takes about 4 minutes on 4
threads. ``--corner-results`` reads finished corner analyses instead of
running them, which the bad cases use.

SRAM clock arrival
------------------

In one OpenROAD session for each corner, the script reads that corner's
Liberty alone, the database and ``func.sdc``, and estimates parasitics from
placement. The register mean is ``mean_clock_arrival core_clk``, a procedure
of sign-off's SDC file that ``func.sdc`` sources. It counts each register's
active edge midway between early and late and leaves out macros and clock
gates. Each macro's arrival is
the latest of its clock pins, taken the same way.

=======  ================================
corner   least earliness against the mean
=======  ================================
slow     0.75 ns
fast     0.35 ns
=======  ================================

A database in which core_clk still drives more than one register or macro
clock pin directly has no tree, and the check stops there.
``CHECK_EARLY_NS`` overrides the earliness for a test.

Bad cases
---------

``make check-own-selftest`` passes only if each check rejects its case with
the line in the case's ``.expect`` file.

===============================  ========================================  ================================
case                             made by                                   rejected with
===============================  ========================================  ================================
scan_flush/tied_scan_input       tying low the SCD pin of the 600th flop   chain 3 pattern never arrives
                                 of chain 3, in a copy of ``3_place.odb``
reset_xcheck/lost_reset          removing the reset of reg_ack in a copy   reg_ack is x in reset, cycle 4
                                 of the RTL
reset_xcheck/tied_reset          tying RESET_B of the run flop high in a   fmt_valid is x after release,
                                 netlist written from ``3_place.odb``      core cycle 18
check_power_grid/over_limit      a small run folder with one Metal5        1.5625 mA/um, over 1.400 mA/um
                                 segment at 1.0 mA on 0.8 um
check_power_grid/broken_bridge   a Metal5 segment across a 0.5 um break    segment lies on no supply shape
                                 between two straps
check_power_grid/slow_drop       a small grid whose slow-corner voltage    slow VDD static drop 25.00 mV
                                 file holds a 20 mV drop
check_power_grid/tap_current     the same grid with 0.8 mA through each    taps carry 0.80 mA, against
                                 slow-corner tap for 1.0 mA drawn          1.00 mA drawn
check_power_grid/                the slow corner's log cut off after its   slow corner analysis did not
unfinished_corner                VDD report                                finish
check_power_grid/                a cell LEF whose VDD pin bar stops short   supply pin VDD of
cell_pin_without_bar             of the cell's width                       cell_without_bar has 0 Metal1
                                                                           bars across the whole cell width
sram_clock_arrival/not_built     ``3_place.odb``, before the clock tree    clock tree is not built
sram_clock_arrival/              a required earliness of 100 ns at slow,   12 failures at the slow corner
impossible_earliness             run only once a clock tree database
                                 exists
views_compare/off_by_100ps       small models whose typ setup of           largest difference 0.1000 ns
                                 sw_valid is 0.1 ns off the STA figure     against 0.0050 ns
views_compare/no_fast_timing     the same with the fast corner's STA       compare_fast.tsv missing
                                 figures removed
clip_formal/clear_wins           a copy of the RTL in which a clear wins   failed assertion
                                 over a same-cycle set (run by ``make      set_wins_over_clear
                                 formal-clip``)
===============================  ========================================  ================================

The model comparison puts the Liberty models beside the block's
own timing under the models' conditions (one corner a session, driving
cells out of the SDC, propagated clocks at zero source latency, no derate,
no clock uncertainty) for one port of each interface, and fails above 5 ps.
On the views of release 1.1 (run release-dbd3f63) it found them within
1 ps.

Results
-------

In run full-f6c9562 (``make signoff RECORD=1`` at f6c9562,
runs/full_f6c9562.rst):

=================  =========================  ===========================================
check              input                      result
=================  =========================  ===========================================
check-floorplan    ``6_final.odb``            pass, utilisation 52.4%
check-scan         ``6_final.odb``            pass, 8 chains, 8,694 scan flops
check-reset-x      final netlist              pass, 28 cycles in reset and 1,000 after
                                              release
check-power-grid   the run's sign-off folder  pass, worst Metal5 at 78.6% and Metal1 rail
                                              at 42.2% of the 70% bar at fast, drop
                                              6.14 mV at fast at 1.25 x
check-sram-clock   ``6_final.odb``            pass, 1.381 ns early at slow and 0.605 ns
                                              at fast
views-compare      the views and database     pass, largest difference 3.2 ps
=================  =========================  ===========================================

The bad cases ran in a CI trial on a clean clone at 0d5593b: every case
was rejected as expected except impossible_earliness, which was not run
because CI stops after placement and so has no clock tree database. That
case was rejected as expected on a trial clock tree built from
``3_place.odb``.
