DRC at the macro row ends
=========================

Run full-9126cb5 failed DRC with 231 violations, all on Metal5 and
TopVia1, and all where the tap hook (``flow/scripts/taps.tcl``) continues
a macro strap out of the end of its row onto the first two TopMetal1
straps of its net. Sign-off's drc check gave:

::

  FAIL  drc          3 of 6 items passed, 2556 s
          fail rule/M5.b: 11 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (340.39, 793.47) in baldachin_sfb, (380.36, 793.47) in baldachin_sfb, (340.39, 771.43) in baldachin_sfb and 8 more
          fail rule/TV1.a: 121 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (1478.68, 1494.70) in baldachin_sfb, (1516.16, 1494.70) in baldachin_sfb, (1517.00, 1494.70) in baldachin_sfb and 118 more
          fail rule/TV1.b: 99 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm' at (383.72, 732.95) in baldachin_sfb, (337.00, 732.95) in baldachin_sfb, (361.20, 722.28) in baldachin_sfb and 96 more

Cause
-----

A query of the supply shapes of that run's floorplan database around the
markers shows what lies under each TopMetal1 strap that a bridge reaches:
the via stack of every Metal1 rail of the net (a 9.72 x 0.62 um Metal5
plate with one row of eleven TopVia1 cuts, every 7.56 um) and the
crossings of the 0.8 um core straps, each with its own TopVia1 array.
The bridge is 2 um wide, so one of these nearly always lies within a few
tenths of a micron of it.

::

  VSS Metal5                 335.360 791.440 415.360 793.440   (bridge)
  VSS Metal5                 335.500 793.490 345.220 794.110   (rail stack plate, 0.05 um away)
  VDD via:Metal5-TopMetal1  1475.360 1493.800 1485.360 1495.800 (bridge via)
  VDD via:Metal5-TopMetal1  1475.360 1493.960 1485.360 1495.220 (core strap via)

The bridge's copied via array then overlapped or came within 0.42 um of
the neighbour's cuts (TV1.a on the merged cuts, TV1.b on the others), and
a plate 0.01 to 0.05 um from the bridge left a Metal5 gap (M5.b). The
TopVia1 markers come in elevens, one row of a via array each.

Fix
---

The row-end bridges are still drawn from the same straps to the same
TopMetal1 straps, and the clearance to the other net is unchanged (e321849).

- Every Metal5 shape of the same net closer than 0.84 um (two TopVia1
  spaces) to a bridge is joined to it by a Metal5 patch over their common
  length, so no gap under the Metal5 space remains.
- A bridge gets its own TopVia1 array on a strap only where the array
  stays 0.42 um clear of every TopVia1 array of the net already there.
  Elsewhere its current goes up through the joined rail stack or core
  strap.

The flow's log of the floorplan stage now reads, in each run since:

::

  VDD: 15 Metal5 bridges from macro row ends to TopMetal1, 27 left out, 6 via arrays, 24 TopMetal1 crossings through a neighbouring via, 8 patches
  VSS: 15 Metal5 bridges from macro row ends to TopMetal1, 27 left out, 7 via arrays, 23 TopMetal1 crossings through a neighbouring via, 14 patches

What was run
------------

The new grid was drawn on the tap-cell database of run full-9126cb5
(``2_3_floorplan_tapcell.odb``) by the flow's ``pdn.tcl``, ``pdngen`` and
``taps.tcl`` of e321849. ``scripts/grid_swap_trial.tcl`` then swapped the
supply shapes that differ from that run's own grid (47 bridge vias out, 22
patches in) into a copy of its routed ``6_final.odb``, and the GDS was
merged again by the flow's ``do-gds`` step. Sign-off's drc check alone
(``signoff run --only drc``, own output folder, 2241 s) then found nothing:

::

  FAIL  drc          3 of 4 items passed, 2241 s
          fail pending/rule/*: nothing fails under the pending row baldachin_sfb:drc:rule/*: remove the row

The one failure is the pending row itself, which then left the pending list
(5650bbd). The signal wires were not rerouted in this trial, so a patch was
checked against the routing of run full-9126cb5 only. LVS, the power grid
and the IR drop were not run on the trial database.

Run full-5650bbd, a whole make with this grid, routed around the new
patches and passed sign-off's drc (3 of 3 items, 2385 s) and LVS (11 of
11). Its grid check found no via or Metal5 over the bar (TopVia1 18.3%,
Metal5 68.1% at fast), but one Metal1 rail elsewhere over it
(:doc:`rail_current_trial`).

======================  ==============  ====================  ==============
figure                  full-9126cb5    trial, e321849 grid   full-5650bbd
======================  ==============  ====================  ==============
M5.b                    11              0                     0
TV1.a                   121             0                     0
TV1.b                   99              0                     0
other rules             0               0                     0
======================  ==============  ====================  ==============
