Rail current beside the macro gaps
==================================

Run full-aab7ca4 left two Metal1 rail segments over the current-density
target at 1.25 times peak power, both in the first rows north of u_sch3a.
Our check (``make check-power-grid`` on that run's ``ir`` and ``power``
outputs) gave:

::

  Metal1  275513 segments, worst 0.9244 mA/um of 0.700 (132.1%), 0.407 mA over 0.44 um at (1945.37, 166.32)
  FAIL: VDD Metal1 segment at (1974.65, 154.98)-(1974.91, 154.98) carries 0.7173 mA/um, over 0.700 mA/um
  FAIL: VSS Metal1 segment at (1945.37, 166.32)-(1945.63, 166.32) carries 0.9244 mA/um, over 0.700 mA/um

Cause
-----

The cells near the segments draw little, so the current passes through.
In the VSS current file of sign-off, the rails of the five rows between
y 151.2 and 181.4 carry 0.18 to 0.33 mA each (at peak) between x 1,940 and
2,015 um, and the solver's voltages show the current running west. A query
of the supply shapes in ``6_final.odb`` shows why: no Metal5 of either net
crosses any gap between two macros of one row at the macros' height.

::

  gap u_sch3a/u_ram - u_sch3b/u_ram: x 1966.72 to 2006.88, Metal5 across it within the macro rows: VDD 0, VSS 0
  gap u_sch2b/u_ram - u_sch3a/u_ram: x 1689.76 to 1729.92, Metal5 across it within the macro rows: VDD 0, VSS 0
  gap u_l2q.u_sram/u_ram - u_l3q.u_sram/u_ram: x 1109.39 to 1149.60, Metal5 across it within the macro rows: VDD 0, VSS 0

pdngen trims each macro's straps to its last connection inside the macro
(the VSS straps over u_sch3a end at x 1,956.84 and those over u_sch3b start
at 2,015.36), and the TopMetal1 strap over the gap has nothing to connect
to below the first rows. u_sch3b draws 1.89 mW and lies east of the south
tap at 3W/4 (x 1,589.5 to 1,799.5), so its current and that of the logic
beyond it must go west. Below the first core Metal5 straps (VDD at
y 159.85, VSS at 186.31) the only east-west path past the gap is the
Metal1 rails of the first rows. The worst segments lie where a scan flop
(sg13g2_sdfrbpq_1, 16.8 um) sits on the rail: the solver joins the seven
shapes of its VSS pin with 1 mOhm links, which draws a little more of the
current into that row.

Fix
---

``flow/scripts/pdn.tcl`` now continues every Metal5 macro strap across a
gap of up to twice MACRO_GAP_UM to the strap of the same net at the same
height on the neighbouring macro of its row. Macros, gaps and straps are
found by query after pdngen. pdngen's own options (a macro halo, with or
without ``-extend_to_boundary``) left the straps inside the macro outline,
so the bridges are drawn on the nets' special wires when pdngen returns.
A denser Metal5 core pattern (26.46 um pitch) stopped pdngen with
PDN-0179, and a Metal5/TopMetal1 core ring left the VSS rail at 113%.

What was run
------------

Each variant was built on a copy of the final database of run full-aab7ca4 (``build/signoff/baldachin_sfb/layout/final.odb`` of that run)
by ``scripts/grid_trial.tcl`` (``pdngen -ripup``, the grid script,
``pdngen``, ``taps.tcl``, ``check_power_grid``), then sign-off's own
``ir/VDD.tcl`` and ``ir/VSS.tcl`` of run full-aab7ca4 were run on it with
only the database path changed (the same instance powers, resistances and
tap sources), and then ``scripts/check_power_grid.py``. The grid rebuilt
with the old script gave exactly sign-off's figures (744,902 and 728,408
resistors, 4.62 and 4.31 mV). Routing was not redone: the signal wires of
the routed database stay, and the bridges were not checked against them,
nor was DRC or the floorplan stage of the flow run with the new script.

==========================  ============  ==============  ==============
figure at 1.25 x peak       full-aab7ca4  core ring       bridges
==========================  ============  ==============  ==============
VDD drop                    5.77 mV       5.58 mV         5.22 mV
VSS drop                    5.38 mV       5.01 mV         4.96 mV
VDD Metal1, of the 70% bar  102.5%        89.3%           100.4%
VSS Metal1, of the 70% bar  132.1%        113.0%          100.3%
Metal5 worst                37.9%         34.1%           37.3%
TopVia1 worst               18.0%         not read        17.1%
==========================  ============  ==============  ==============

Bridges per gap: 6 per net in the south row, 7 in the middle rows, 7 to 10
in the north strip. Both rails were still connected (PSM-0040).

Left by the bridges
-------------------

The rails beside the gaps were relieved, but the worst rail was still just
over the bar, now elsewhere:

::

  FAIL: VDD Metal1 segment at (816.72, 170.10)-(816.98, 170.10) carries 0.7026 mA/um, over 0.700 mA/um
  FAIL: VSS Metal1 segment at (795.29, 173.88)-(795.55, 173.88) carries 0.7023 mA/um, over 0.700 mA/um

The bridges also put a VSS bridge in the u_lq0/u_lq1 gap 0.15 um from a
VDD core strap and across the Metal5 pads of its via stacks (y 1,483.8 um),
a short that a query of the Metal5 shapes of both nets found.

Rail current beside the south pin window
========================================

Cause
-----

On the rail at y 170.10 the instance voltages fall from 1.19809 V at
x 691 um to 1.19700 V at x 935 um, so the current runs east, away from the
macro straps of u_sch2a. Between x 805 and 838 the rail carries 0.25 mA (at
peak) while the via stack at x 835.5 takes 0.015 mA, so the current is
passed on along the row. The rows of the pin window (x 816 to 1,443 um,
south of y 134) meet the macro straps nowhere: the halo cuts their rails,
and the core straps there end at the first TopMetal1 strap inside the
window. Their current and that of the logic above them therefore comes
east from the macro straps of the south row and crosses the edge of the
halo in the first rows north of it. The worst segments are the short
pieces of rail between long scan flops (sg13g2_sdfrbpq_1), whose supply
pins the solver joins with 1 mOhm links, so such a row conducts better
than its neighbours.

Fix and trials
--------------

The Metal5 core straps now come every 13.23 um, alternating VDD and VSS,
twice as many as before. Each strap keeps 3 or 4 rows from the next so that
no strap lands on a rail's via stack (an earlier denser trial put the VSS
straps on the rails and stopped pdngen with PDN-0179). The gap bridges
moved to the tap hook (``taps.tcl``), which runs after pdngen, and a bridge
is left out when it would come within 0.24 um of a Metal5 shape of the other
net. No gap bridge is left out, and no pair of VDD and VSS Metal5 shapes
lies closer than 0.24 um.

That brought the worst rail under the bar at the typical and slow corners
but not at fast. The rows of the window still met the macro straps only
through the first rows north of the halo, so ``taps.tcl`` now also
continues each macro strap at a row end where no macro follows, across the
halo and over the first two TopMetal1 straps of its net beyond it, with a
via of the size that pdngen used over the macros at each crossing. The
same clearance applies: 15 bridges per net are drawn and 27 left out.
Bridges over only the first strap (37 VDD, 36 VSS) relieved VDD but left
the VSS rail at 111.0% at fast, because the first VSS strap beyond the
halo of u_sch2a stands at its edge (x 815.36 um).

Each variant was built and analysed as in the first part, and
``scripts/check_power_grid.py`` then analysed it at the slow and fast
corners on a copy of the run folder whose ``layout/final.odb`` and ``ir``
are the trial's. Worst rail segment, in % of the 70% bar, and worst drop,
both at 1.25 x peak:

==========================  ============  ===========  ===========  ===========  ===========
figure                      full-aab7ca4  gap          dense        and row-end  and row-end
                                          bridges      straps       bridges, 1   bridges, 2
                                                                    strap        straps
==========================  ============  ===========  ===========  ===========  ===========
VDD Metal1, typ             102.5%        100.4%       95.3%        77.8%        87.6%
VSS Metal1, typ             132.1%        100.3%       96.3%        99.5%        93.7%
VDD Metal1, slow            94.3%         not run      87.9%        71.8%        80.8%
VSS Metal1, slow            121.6%        not run      88.7%        91.7%        86.3%
VDD Metal1, fast            115.0%        not run      106.1%       86.6%        97.6%
VSS Metal1, fast            148.1%        not run      107.4%       111.0%       104.5%
VDD drop typ / slow / fast  5.77 / 5.32   5.22 mV      5.00 / 4.61  4.96 / 4.57  4.98 / 4.59
(mV)                        / 6.46        typ          / 5.60       / 5.56       / 5.57
==========================  ============  ===========  ===========  ===========  ===========

The last column is the grid in the scripts. Its worst Metal5 segment is
78.2% of the bar at fast, on a bridge where the check takes the width of a
0.62 um via pad that abuts it (803.72 to 836.16 um at y 49.12).

The floorplan stage of the flow was run with the new scripts on a copy of
run full-aab7ca4's synthesis results (``make ... clean_floorplan
floorplan``): it completed, with 45 gap bridges and 15 row-end bridges per
net and every tap reaching five TopMetal1 straps, and no VDD and VSS Metal5
shapes lie closer than 0.24 um in its grid. Placement and routing
were not run on the new grid, so its cost in Metal5 tracks is not known,
and DRC and LVS were not run.

Still open
----------

At the slow corner of the targets the densest rail is at 86.3% of the bar,
but at the fast corner, which draws 131.3 mA against 117.7 mA typical, the
VSS rail at (855.07, 173.88) stays at 104.5% (0.7315 mA/um). It is a
1.03 um piece of rail at the via stack under the VSS TopMetal1 strap at
x 855.36, just east of a scan flop (u_sequencer.p2_loaded[0], x 837.12 to
853.92), in the first rows north of the halo of u_sch2a. The target stays in signoff/pending until a full run passes it at
both corners.

Reports at peak load
====================

``make check-power-grid`` on run full-aab7ca4 (its own grid, before the
changes above) wrote the two reports in 3 min 10 s. From
``build/checks/power_grid/ir_drop.txt``:

::

  corner  supply      power    macros    current  rail  drop 1.0 x  drop 1.25 x  worst instance pin
  typ     1.20 V  141.22 mW  31.14 mW  117.68 mA  VDD      4.62 mV      5.77 mV  FILLER_101_4618 VDD (2233.9, 396.9)
  slow    1.08 V  117.13 mW  26.19 mW  108.45 mA  VDD      4.25 mV      5.32 mV  FILLER_101_4618 VDD (2233.9, 396.9)
  fast    1.32 V  173.29 mW  39.94 mW  131.28 mA  VDD      5.17 mV      6.46 mV  FILLER_101_4618 VDD (2233.9, 396.9)
  fast    1.32 V  173.29 mW  39.94 mW  131.28 mA  VSS      4.82 mV      6.03 mV  output2125 VSS (2241.1, 400.5)

From ``em.txt``, the fast corner's VSS rail:

::

  layer         items  worst 1.0 x    1.25 x     bar  of bar  where
  Metal1       275513       0.8291    1.0364   0.700  148.1%  0.365 mA on 0.44 um at (1945.37, 166.32)-(1945.63, 166.32)
  Metal5        43586       0.3760    0.4700   1.400   33.6%  0.301 mA on 0.8 um at (1983.72, 1456.79)-(2016.16, 1456.79)
  TopMetal1      9138       0.6762    0.8452  10.500    8.0%  6.762 mA on 10 um at (1620.36, 33.08)-(1620.36, 39.12)
  Via4          10511       0.0181    0.0226   0.280    8.1%  0.435 mA over 24 cuts at (1739.80, 78.12)
  TopVia1        9525       0.0923    0.1154   0.980   11.8%  1.015 mA over 11 cuts at (1655.36, 78.12), 706 more carry no current in the solver's model
  TopVia2          25       0.3091    0.3863   7.000    5.5%  7.727 mA over 25 cuts at (1615.36, 26.12)
  taps (mA at 1.0 x and 1.25 x):
    x   271.56 to   481.56, y 1469.66    23.398   29.248
    x  1024.68 to  1234.68, y 1469.66    33.576   41.969
    x  1777.80 to  1987.80, y 1469.66    17.965   22.456
    x   459.84 to   669.84, y   26.12    24.755   30.944
    x  1589.52 to  1799.52, y   26.12    31.587   39.484

The drop stays at a quarter of the 24 mV target at every corner. The fast
corner draws 11.6% more current than the typical one and binds both
targets. The slow and fast figures come from our own analysis
(``scripts/power_corner.tcl``), which reproduced sign-off's typical power
and drop within 0.5%. The kit's SRAM Liberty has no leakage at any corner,
so the macro power (31.1 mW typical) and the slow corner's power are
estimates, and metal resistance is not raised for 125 C.

``runs/ir_drop.png`` showed the drop of every instance pin at the typical
corner of runs full-aab7ca4, full-9126cb5 and full-5650bbd in turn, from
sign-off's voltage files. It now shows our fast corner of run
full-1e5e382, with each cell's supply pin read as its bar on the rail
(:doc:`full_1e5e382`), VDD left and VSS right, in 7.56 um bins (two rows)
from blue at 0 to the run's worst pin (red). The drop is largest at the
east edge, farthest from the taps, and in the south pin window between the
two south taps.

The five bad cases of the check (tests/cases/check_power_grid) were
rejected as expected.

In run full-9126cb5
-------------------

The closing run (commit 9126cb5) built the grid of this record in its own
floorplan stage and routed over it. ``make check-power-grid`` passed:

::

  corner  supply      power    macros    current  rail  drop 1.0 x  drop 1.25 x  worst instance pin
  typ     1.20 V  139.38 mW  31.14 mW  116.15 mA  VDD      3.90 mV      4.87 mV  FILLER_96_4571 VDD (2209.7, 381.8)
  slow    1.08 V  115.61 mW  26.19 mW  107.05 mA  VDD      3.59 mV      4.49 mV  FILLER_96_4632 VDD (2239.7, 381.8)
  fast    1.32 V  171.20 mW  39.94 mW  129.69 mA  VDD      4.36 mV      5.46 mV  FILLER_96_4632 VDD (2239.7, 381.8)
  fast    1.32 V  171.20 mW  39.94 mW  129.69 mA  VSS      4.20 mV      5.24 mV  output2101 VSS (2243.0, 378.2)
  fast, VDD  Metal1  284687  0.5155  0.6443  0.700  92.0%  0.227 mA on 0.44 um at (838.01, 200.34)-(838.27, 200.34)
  fast, VSS  Metal1  273247  0.5211  0.6514  0.700  93.1%  0.229 mA on 0.44 um at (1942.01, 151.20)-(1942.27, 151.20)
  fast, VDD  Metal5   48802  0.7976  0.9970  1.400  71.2%  0.495 mA on 0.62 um at (803.72, 49.12)-(836.16, 49.12)
  POWER GRID PASS: straps and vias under 70% of the LEF limits and drop under 24 mV per rail, at 1.25 times the workload's power, at the slow and fast corners

The fast corner carries the largest supply current (129.69 mA at peak).
Each TopMetal2 tap carries 17.7 to 32.3 mA at peak there, the middle north
tap and the east south tap the most.

Sign-off's DRC failed in that run with 231 violations: 121 TopVia1 width
(TV1.a), 99 TopVia1 space (TV1.b) and 11 Metal5 space or notch (M5.b). Read
from the DRC report (``drc/back.lyrdb``), every marker lies in a cluster at
a macro row end: the north strip's east end (x about 1,500, y 1,494), both
ends of the middle strip (x 336 to 400 and about 1,900, y 600 to 840) and
the two edges of the south pin window (x 800 to 900 and about 1,400,
y 49 to 100). TopVia1 markers come in elevens, the cut count of the via
array that the row-end bridges of ``taps.tcl`` copy from pdngen's over the
macros. Sign-off's DRC is the first check of the row-end bridges on a
routed layout. Where that array overlaps or crowds a via that pdngen
already placed on the same TopMetal1 strap is the likely mechanism; it was
not confirmed by query. The bridges'
vias must be generated for the kit's TopVia1 rules (a fixed 0.42 um cut at
0.42 um space) or the row-end bridges left out and the rail current shown
again without them.
