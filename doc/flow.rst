Baldachin-SFB physical flow
===========================

The block is built by OpenROAD-flow-scripts (ORFS) on IHP SG13G2 from
``flow/config.mk``, with our own hooks in ``flow/scripts``. Synthesis,
floorplan, power grid, scan and placement are described in :doc:`floorplan`.
This note covers the stages after placement: the clock tree with its early
SRAM branch, timing repair, routing, fill, GDS and the hand-off views. Every
stage writes its own database into ``build/flow/results``, so a later stage
can be run again on its own.

Make targets
------------

Every target runs from the project's root and rebuilds what it needs first.

================  ==========================================================
target            result
================  ==========================================================
``make cts``      ``4_cts.odb``: clock tree, early SRAM branch, repair
``make grt``      ``5_1_grt.odb``: global route, repair, antenna diodes
``make route``    ``5_route.odb``: detailed route and fill
``make finish``   ``6_final.odb``, ``6_final.v``, ``6_final.gds``, final report
``make views``    the hand-off views in ``build/views``
``make signoff``  the whole flow to GDS and views, the sign-off command and
                  our own checks
================  ==========================================================

Clock tree
----------

Both clocks get a tree from the stock builder. Liberty's fanout limit of 8
binds clock nets on this kit too, so sinks are clustered in eights
(``CTS_CLUSTER_SIZE``), and long branches get a buffer every 100 um
(``CTS_BUF_DISTANCE``). Each clock gate's output net gets a tree of its own
below the gate. On the development database (see below) the tree builder
still left, after legalisation, trunk nets of up to 800 um with a register
at their far end, and 33 clock pins over the 150 ps slew limit at the
typical corner (worst 0.44 ns). ``cts_repair.tcl`` therefore buffers every
clock wire longer than 300 um (``CLOCK_MAX_WIRE_UM``) with
``repair_clock_nets``, which brought the worst to 109 ps with 262 buffers.

The SRAM clock pins (CLK and BIST_CLK of every port, 36 pins on 12 macros)
must see the edge at least 0.75 ns ahead of the register mean at the slow
corner and 0.35 ns at the fast corner, as the clocking plan in
:doc:`architecture` asks. The tree builder ignores ``set_clock_latency`` on
pins, and it skips any net that already drives a buffer, so the SRAM pins
get a branch of their own, built by script around the register tree:

- ``cts_sram_split.tcl`` (``PRE_CTS_TCL``) takes every macro pin off the clock
  port's net and keeps the list. The register tree is then built without
  them.
- ``cts_sram_branch.tcl`` (start of ``POST_CTS_TCL``) builds the branch from
  the clock port. Each macro gets an sg13g2_buf_8 15 um outside its pin edge,
  just beyond the 10 um halo, driving its two or four clock pins. The macros
  form rows by the height of those buffers, and each row gets an
  sg13g2_buf_16 at the middle of its macros. The row buffers form a spine
  from a root buffer at the core_clk pin: the south row, the two middle rows
  through the gap between the middle-strip macros, and the north strip.

The widest fan-out is seven, on the south row's buffer, which also drives
the next row buffer. We first let the tree builder buffer the branch net
alone. It clustered pins of macros far apart, put leaf buffers up to
700 um from their pins, and left 0.3 to 0.54 ns of slew at the macros at
the typical corner. The spine gives 53 to 62 ps at the slow corner.
``cts_repair.tcl`` prints each macro's margin at both corners once the
tree is built.

Port budgets and repair
-----------------------

The port delays in ``func.sdc`` count from the register nearest the mean
clock arrival, which exists only once the tree is built. ORFS's own repair
after the tree would still time the ports from the ideal edge, so it is
skipped (``SKIP_CTS_REPAIR_TIMING = 1``). ``cts_repair.tcl`` sets
``::clock_tree_built``, reads ``func.sdc`` again from ``FUNC_SDC`` (ORFS has
unset ``SDC_FILE`` at this stage) and then runs, with placement parasitics:

1. ``repair_design`` for slew, capacitance and fanout;
2. ``repair_timing`` for setup and hold at both corners of ``CORNERS``, with
   a hold margin of 0.05 ns (``HOLD_SLACK_MARGIN``);
3. detailed placement and a placement check.

The SDC that ORFS writes after this hook carries the post-tree port delays,
so global route and the final report time the ports the same way.

Global route
------------

The layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and
Metal5) are set with the floorplan by ``fastroute.tcl`` and stay in the
database. The global router stops the flow on any overflow. ORFS then
repairs design and timing once more with global-route parasitics.

Antenna diodes are inserted by ``route_antennas.tcl``
(``POST_GLOBAL_ROUTE_TCL``) with a 30% margin on every ratio, in place of
the stock pass, which has none. A violation left for after detailed routing
costs another run of the detailed router.

Detailed route, fill and GDS
----------------------------

Detailed routing is stock, with ORFS's antenna rounds after it. Fill uses
``sg13g2_fill_1`` to ``sg13g2_fill_8`` alone, because the kit's decap cells
can break M1.b next to routed wires. The fill cells hold nothing but the
rails. The final stage joins every new cell to the supplies, extracts
parasitics, writes ``6_final.odb``, ``6_final.v`` and the DEF, and KLayout
streams the GDS with the kit's SRAM layouts merged. The platform's layer
map puts pin shapes and their labels on the kit's pin and text layers,
TopMetal2 taps included. No GDS of this block has been streamed yet, so
that is still to be seen in one.

Hand-off views
--------------

``make views`` writes every view into ``build/views`` from
``6_final.odb``, each in an OpenROAD session of its own.

=============================  =============================================
file                           contents
=============================  =============================================
``baldachin_sfb.gds``          the final GDS
``baldachin_sfb.lef``          abstract (``write_abstract_lef``, occupied
                               layers bloated)
``baldachin_sfb.v``            final netlist, physical-only cells removed
``baldachin_sfb_CORNER.spef``  parasitics for slow, typ and fast
``baldachin_sfb_MODE.sdc``     func and shift, as sign-off reads them, with
                               the port budgets resolved to a register pin
``baldachin_sfb_CORNER.lib``   timing model for slow, typ and fast
=============================  =============================================

- The kit's extraction rules are nominal. The typ SPEF is extracted with
  them, and the slow and fast files scale its capacitance by 1.12 and 0.88,
  the spread of the kit's max and min rule sets, as sign-off does. Cut
  resistances come from the technology LEF, not from the platform's
  ``setRC.tcl`` values that every stage leaves in the database.
- Instance names contain a slash (``u_lq0.u_sram/u_ram``), so every SPEF
  declares ``|`` as its divider and its names are read as flat.
- Each Liberty model is written with its own corner alone loaded. With
  several corners loaded, the fast model would take the slow clock-to-output
  and hide hold misses at the level above.
- The models are written from the func SDC without ``set_driving_cell``,
  which ``write_timing_model`` would otherwise count into every arc, and
  without OCV derates, which the level above applies itself.

Sign-off
--------

``make signoff`` builds the flow to GDS and the views, runs ``signoff run
signoff/baldachin_sfb.toml`` into ``build/signoff/baldachin_sfb``, and then
our own checks: ``check-floorplan``, ``check-scan``, ``check-reset-x``,
``check-power-grid`` and ``check-sram-clock``. Each step writes its log to
``build/signoff/logs``, and a failing step does not stop the others. The
target prints a line for each step, PASS or FAIL with the last line of its
log, and exits non-zero if any step failed.

Development runs
----------------

We developed the hooks on a placed database of an earlier RTL and the
earlier outline (core 2,030.4 by 1,353.2 um, 53,339 placed cells, 64.5%
utilisation, setup about -8 ns at the slow corner before repair). Setup
repair was switched off for these runs with a setup margin of -20 ns, since
the RTL is being pipelined, and nothing below is a timing result of the
design. Times are wall clock with ``NUM_CORES = 8``.

The clock stage took 4 min 6 s with a peak of 0.80 GB. The spine came out
as follows:

===========  ===========================  ==================================
spine        row buffer at (um)           macros
===========  ===========================  ==================================
row 0        (1023.9, 148.9)              u_sch1a to u_sch3b (6)
row 1        (1030.1, 525.5)              u_l2q, u_l3q
row 2        (1030.1, 832.4)              u_lq2, u_lq3
row 3        (738.3, 1213.5)              u_lq0, u_lq1
===========  ===========================  ==================================

Each macro's latest clock pin came out ahead of the register mean by:

=================  ==========  ==========
macro              slow (ns)   fast (ns)
=================  ==========  ==========
u_sch1a            1.958       0.932
u_sch1b            1.982       0.956
u_sch2a            2.147       1.035
u_sch2b            2.075       0.999
u_sch3a            1.912       0.921
u_sch3b            1.888       0.897
u_l2q              1.848       0.885
u_l3q              1.676       0.826
u_lq2              1.615       0.777
u_lq3              1.540       0.748
u_lq0              1.097       0.533
u_lq1              1.219       0.583
=================  ==========  ==========

These are placement-parasitic figures from the flow's own report. The
north strip comes last on the spine. ``repair_clock_nets`` put five
repeaters on the spine's links (two on the 680 um link to the north strip),
and the north strip's margin at the slow corner fell from 1.42 ns in the
run before it to 1.10 ns. Hold repair after the tree inserted 1,607
buffers, and left +0.097 ns at the slow corner and -0.003 ns at the fast
corner.

Global route did not reach zero overflow on this database. With the
floorplan's adjustments it ended at 32 to 34 overflows, all at the four
corners of the middle strip (x 302 to 331 um and 1742 um, y 532 to 547 um
and 785 to 835 um), where the north-south traffic turns round the strip
ends. We tried other settings with ``global_route`` alone:

===================================================  ==========
setting                                              overflow
===================================================  ==========
floorplan adjustments (Metal3 0.5, Metal5 0.15)      32 to 34
Metal3 0.45, Metal5 0.05                             11
Metal3 0.45, Metal5 0.05, ``set_macro_extension 0``  11
Metal3 0.3, Metal5 0.0                               6
``-use_cugr``                                        373
===================================================  ==========

In every run one gcell at the south-west corner of ``u_l2q`` (x 302.4 to
309.6 um, y 540 to 547.2 um) had no horizontal capacity at all and carried
8 to 12 nets, so no layer adjustment clears it. It needs the floorplan's
attention, and the final placement at 52% utilisation will lighten the
traffic there. The detailed-route step stops on a global route that still
has overflow, so detailed route, fill, the final report and GDS were not
run. The view
scripts were run on the global-route database for LEF, SDC and Liberty.
The SPEF step stops there for want of routed wires, as it should.

With congestion allowed, the global-route stage without its own repair took
14 min 13 s with a peak of 1.79 GB: 5 min 14 s of pin access, 6 min 38 s of
routing and 1 min 54 s of antenna repair. The antenna hook found 118
violations with its margin and cleared them with 134 diodes and 23 jumpers.
With the stage's repair, the worst hold slack read -1.25 ns at global
route against -0.003 ns after the tree, on 2,179 endpoints, the worst of
them on scan data inputs (SCD). That repair had brought the total to
-92 ns with 2.5% more area after 40 minutes when we stopped it. The cause
is not yet found.
