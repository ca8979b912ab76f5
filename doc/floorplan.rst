Baldachin-SFB floorplan
=======================

The block is one flat level in IHP SG13G2. Its twelve SRAM macros lie in
four rows with every pin edge facing the logic that uses it, and the logic
fills two bands between the rows. The scripts in ``flow/scripts`` place the
macros, pins, grid and scan chains by name, and ``scripts/check_floorplan.tcl``
holds the placed database to the rules below.

Outline
-------

The outline is a 3:2 rectangle, long side east-west, fixed at RTL freeze so
that standard cells (fill aside) and macros fill 52% of the core. The cell
area at freeze is 0.976 mm² (975,902 um²), measured after the clock tree and
its repair, with the clock-tree buffers that the flow uses (run cts-buffers,
RTL of commit 97ad3e6). The macros come from the kit's LEFs:

==================================  ===  ================  ==========
macro                               n    size (um)         area (um²)
==================================  ===  ================  ==========
RM_IHPSG13_2P_256x32_c2_bm_bist     6    702.83 x 136.97   577,600
RM_IHPSG13_1P_256x16_c2_bm_bist     6    236.80 x 118.78   168,763
==================================  ===  ================  ==========

That gives (0.976 + 0.746) / 0.52 = 3.312 mm² of core, so a width of
sqrt(1.5 x 3.312 mm²) = 2,228.9 um. We round down to whole sites (0.48 um)
and rows (3.78 um):

========  ==================================  =====================
          size                                origin
========  ==================================  =====================
core      2,228.64 x 1,485.54 um (4643 sites  (15.36, 15.12)
          by 393 rows), 3.311 mm²
die       2,259.36 x 1,515.78 um, 3.425 mm²   (0, 0)
========  ==================================  =====================

At freeze, cells and macros fill 52.0% of this core. The floorplan check
holds the final database to 52 ± 3% and the placed one to 48 ± 3%, because
the clock tree, hold and repair cells add about four points after placement
(48.3% placed and 52.56% routed in run full-aab7ca4). The die area of
3.425 mm² is the goal to hold from freeze on. The margins put the core
origin on the Metal2 and Metal3 track grids.

The outline is set in one place, ``CORE_WIDTH_UM`` and ``CORE_HEIGHT_UM`` in
``flow/config.mk``. Rows, macros, pins, grid and taps scale with it, because
``macros.tcl``, ``floorplan_rows.tcl``, ``pins.tcl``, ``pdn.tcl`` and
``taps.tcl`` in ``flow/scripts`` take every position from the core and die
by query. The first estimate of 0.68 mm² of cells gave a core about 2,030 um
wide, and the placed area at HB_TAPS = 11 then gave 2,169.60 x 1,447.74 um.
The positions below are read from the floorplan database of the frozen
outline.

Macro rows
----------

Each row is flush with a core edge or centred, with x on the site grid and y
on a row boundary. R0 puts a macro's pins on its south edge and MX on its
north edge.

=============  ==========================  ======  ============================
row            macros, west to east        orient  lower-left corners (um)
=============  ==========================  ======  ============================
north strip    u_lq0, u_lq1                R0      (15.36, 1360.80),
                                                   (758.40, 1360.80)
middle, upper  u_lq2, u_lq3                MX      (406.56, 748.44),
                                                   (1149.60, 748.44)
middle, lower  u_l2q, u_l3q                R0      (406.56, 608.58),
                                                   (1149.60, 608.58)
south row      u_sch1a, u_sch1b, u_sch2a   MX      x 15.36, 292.32, 569.28,
                                                   y 15.12
south row      u_sch2b, u_sch3a, u_sch3b   MX      x 1452.96, 1729.92,
                                                   2006.88, y 15.12
=============  ==========================  ======  ============================

- The north strip faces south into the north band, where ingress, leaf queue
  access, credits and the level-1 engine sit.
- The middle strip is two rows back to back. Its upper row faces north to
  ingress and the level-1 engine, and its lower row faces south to levels 2
  and 3. It is centred, so 391.2 um stay open at the west end and 391.6 um
  at the east end (at least 250 um each) for every north-south crossing.
- The south row faces north into the south band, which holds the sequencer,
  the level-2 and level-3 engines, the output registers, the register port
  and the MBIST controller. Its two groups of three leave a 646.9 um opening
  (x 806.08 to 1452.96) at the centre of the south edge for the pin window.
- The bands are 475.4 um (north, y 885.41 to 1360.80) and 474.7 um (south,
  y 133.90 to 608.58) tall.

The south row needs 6 x 236.8 + 4 x 40 + 250 = 1,831 um and the middle strip
1,445.9 + 2 x 250 = 1,946 um, so the 2,228.64 um core leaves 397.6 um and
282.6 um to spare. If a smaller outline ever breaks either,
``floorplan_rows.tcl`` stops with the shortfall, and the plan's fallback
(u_sch1a and u_sch1b to the east end of the north strip) applies.

Channels and keep-outs
----------------------

Macros of one row stand 40 um apart (40.16 to 40.21 um after snapping). Their
pins face the same band, so the gap carries no traffic. Rows are cut 10 um
north and south of every macro, which leaves the router room to fan out the
SRAM pins, and 20.5 um east and west, which removes every row from the gaps.
A hard placement blockage covers each gap and the 2.89 um seam between the
middle rows.

We first kept rows in the gaps under soft blockages, as the plan had it. With
Metal5 straps crossing them, pdngen could not tie those short Metal1 rails to
the grid (PDN-0178, then PDN-0179), so the gaps lost their rows.

Pins
----

===========================  ======  =======  ===================================
ports                        edge    layer    placement
===========================  ======  =======  ===================================
sw_* (33 pins)               west    Metal3   4.2 um pitch, centred on the north
                                              band (y 1055.88 to 1190.28)
fmt_* (34 pins)              east    Metal3   4.2 um pitch, centred on the south
                                              band (y 301.98 to 440.58)
south group (97 pins)        south   Metal2   2.4 um pitch, x 1014.72 to
                                              1245.12, centred on W/2 =
                                              1129.68 in the south opening
===========================  ======  =======  ===================================

The south group holds the test_*, reg_*, clock and reset pins. The window
runs from the test pins at its west end through the register inputs and the
clocks and resets in its middle to the register outputs at its east end.
Every pin sits on a routing track and is placed by ``pins.tcl``, so the
flow's own pin placer leaves them alone.

Scan chains
-----------

Every flop is swapped for its scan twin by ``scan_replace`` right after the
floorplan, ahead of the power grid, because on this kit the command crashes
once the grid exists. After global placement our own stitcher
(``scan_stitch.tcl``) builds the eight chains from the placed positions:

- The flops are split into eight columns of equal count, west to east. A
  chain runs up the west half of its column and down the east half, so it
  starts and ends near the scan pins in the south window. Chain k runs from
  test_scan_in[k] to test_scan_out[k], and the tie cell that the RTL puts on
  each scan output is removed.
- A synchroniser's first stage is always followed by its own second stage,
  so it feeds no other flop and never ends a chain. The synchroniser flops
  are found by instance name (``SCAN_SYNC_PATTERNS``), and a pattern that
  matches nothing stops the flow.
- Each clock domain forms one run in its chain, so a chain crosses between
  the core_clk tree and the cfg_clk branch at most twice. The core_clk run
  comes last, so every scan output is driven by a core_clk flop. Before this
  rule the chain holding the cfg_clk flops ended on whichever of them lay
  last by location, and the crossing entry for that scan output had to
  follow the placement.
- Chain lengths may differ by 1%, and the stitcher stops the flow beyond that.

We use our own stitcher rather than ``execute_dft_plan``, because the chains
must reuse the RTL's scan ports, end on no synchroniser's first stage and
keep each clock domain together, and the command offers none of these.

Power grid
----------

Signals route on Metal2 to Metal5, as the platform does (the specification
allows Metal1). The grid has no ring.

===========  ============  =========================  ==============================
layer        direction     width, pitch per rail      role
===========  ============  =========================  ==============================
Metal1       east-west     0.44 um, every row         cell rails
Metal5       east-west     0.8 um, 26.46 um           straps over logic, between
                                                      two rails, VDD and VSS
                                                      alternating every 13.23 um
Metal5       east-west     2.0 um, 20 um              straps over each macro, placed
                                                      from its own edge, Via4 to the
                                                      Metal4 pins, bridged across
                                                      the gaps of a row and out of
                                                      its ends
TopMetal1    north-south   10.0 um, 40 um             straps over the whole die
TopMetal2    east-west     210 x 10 um taps           supply entry, block pins
===========  ============  =========================  ==============================

The macro straps cross every group of supply pins in either orientation
(VDD! in the lower 47 um, VDDARRAY! from 53.4 um up, VSS! full height).
Each macro strap is continued across the 40 um gap to the strap of the same
net on the neighbouring macro of its row, so the strap sets of a row form
one east-west path. Without these bridges the current of a macro beyond a
gap crossed it on the Metal1 rails of the first rows beside it, which put
two rail segments over the current-density target in run full-aab7ca4
(runs/power_grid.rst). The tap hook draws them after pdngen and leaves out
any bridge that would come within 0.24 um (the Metal5 spacing of wide
metal) of a Metal5 shape of the other net, such as a rail's via stack in
the rows of a gap.
Where a macro row ends in logic (no macro within 80 um), each macro strap
is continued across the halo over the first two TopMetal1 straps of its
net, under the same clearance. The pin window of the south row and the
logic beside the ends of the middle rows then draw their current from the
macro straps directly, and not over the Metal1 rails of the first rows
north of the row. Under each of those TopMetal1 straps lie the rail via
stacks and core straps of the same net, each with its own TopVia1 array.
A bridge gets a TopVia1 array of its own only where it stays 0.42 um (the
TopVia1 space) clear of those, and any such shape closer than 0.84 um is
joined to the bridge by a Metal5 patch, which then carries the bridge's
current up through that shape's vias. A copied via array on every bridge
overlapped the rail stacks' cuts and left 0.05 um Metal5 gaps, 231 DRC
violations in run full-9126cb5 (runs/power_grid.rst).
The straps over logic sit 3 or 4 rows apart so that none lands on a rail's
via stack. At half this density the rails north of the south macro row
carried most of the current that the pin window draws from the macro
straps (runs/power_grid.rst).
Metal5 straps wider than 0.8 um left the Metal1 rails within about 8 um of
them without a via stack to TopMetal1, so the straps over logic stay narrow.

Supply enters only through the TopMetal2 taps, five per rail. With W =
2,259.36 um the die width, the tap centres are:

=======  ===============  ==========================  ===========================
edge     position         x (um)                      y (um)
=======  ===============  ==========================  ===========================
north    W/6, W/2, 5W/6   376.56, 1129.68, 1882.80    VDD 1484.66 to 1494.66,
                                                      VSS 1469.66 to 1479.66
south    W/4, 3W/4        564.84, 1694.52             VDD 11.12 to 21.12,
                                                      VSS 26.12 to 36.12
=======  ===============  ==========================  ===========================

At each edge the VDD tap lies on the outside and the VSS tap 5 um further
in. A 210 um tap always covers at least five TopMetal1 straps of its rail,
and every tap reaches five.

IR budget
---------

The specification allows 24 mV of static drop per rail at 1.25 times peak
power, judged at the slow corner and, here, also at the corner with the
largest supply current. Peak is the workload. Its power, from sign-off's
power check and our own corner analysis of run full-aab7ca4
(``make check-power-grid``), sets the current per rail:

======  =======  ==========  =========  ===============  ==================
corner  supply   power       of which   current at peak  current at 1.25 x
                             macros
======  =======  ==========  =========  ===============  ==================
typ     1.20 V   141.2 mW    31.1 mW    117.7 mA         147.1 mA
slow    1.08 V   117.1 mW    26.2 mW    108.4 mA         135.6 mA
fast    1.32 V   173.3 mW    39.9 mW    131.3 mA         164.1 mA
======  =======  ==========  =========  ===============  ==================

The fast corner draws the most current, so it binds both targets. The kit
has SRAM Liberty at all three corners (``typ_1p20V_25C``,
``slow_1p08V_125C`` and ``fast_1p32V_m55C``), and each corner uses its own.
None of them models leakage, so the macros' share rests on the kit's
abstract view and the slow-corner power, where leakage counts most, is an
estimate.

We split the drop as follows. The hand estimates assume uniform current
and are scaled to the fast corner's 164.1 mA at 1.25 times. They are
estimates, and the solver's figures below them are the measured ones:

=========================  ========  ==========  ==================================
part                       budget    estimate    basis
=========================  ========  ==========  ==================================
taps and TopMetal1         8 mV      7.2 mV      42.0 mA into the worst tap (north,
                                                 W/2), over five 10 um straps to
                                                 mid-die (742 um)
Metal5 and rail spreading  6 mV      6.8 mV      1.4 ohm/sq (straps every
                                                 26.46 um per net beside the rails)
                                                 over up to 460 um from a tapped
                                                 strap (south edge)
vias and rails             5 mV      0.2 mV      20 uA per rail crossing (8,111
                                                 via stacks on VSS)
reserve                    5 mV
=========================  ========  ==========  ==================================

The solver gives much less than the sum of the hand estimates, because the
load is not uniform and the straps share it. At 1.25 times peak, in run
full-aab7ca4, whose Metal5 straps over logic came at twice today's pitch,
the worst drop was 5.77 mV (VDD) at the typical corner, 5.32 mV at slow and
6.46 mV at fast (``build/checks/power_grid/ir_drop.txt``), a quarter of the
target. Today's grid, rebuilt on a copy of that run's database, gave
5.57 mV at fast. Each of the five taps per rail carries 16 to 30 mA
at the workload (typical), and the north tap at W/2 carries the most,
33.6 mA at fast. The busiest TopVia2 array, on the south tap at 3W/4, runs
at 6.4% of its bar at fast and 1.25 times.

Current density, not drop, limits this grid. The Metal1 rails in the first
rows north of a macro row carry the current that the logic beside the row's
end draws from the macro straps, and there they reach the 70% bar first
(runs/power_grid.rst).
