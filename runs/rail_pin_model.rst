Cell supply pins in the grid check's model
==========================================

Run full-5650bbd passed sign-off, but our grid check failed on one VDD
Metal1 rail segment at (1925.21, 154.98), at 122.6% of the 70% bar at slow
and 149.0% at fast (1.25 times peak). :doc:`rail_current_trial` traced it
to a run of 16 overlapping sg13g2_sdfrbpq_1 flops and showed that the
segment's current does not balance at its ends: the rest flows through
links that the solver adds between the shapes of one cell's supply pin.

Cause
-----

We read how the solver builds its network (OpenROAD's PSM module,
``IRNetwork::generatePolygonsFromITerms`` and the class
``TermConnection``). Every rectangle of an instance's supply pin becomes a
terminal node at the rectangle's centre, and each terminal is joined to one
node of the instance by a link of 0.001 ohm. The flop's VDD pin has seven
rectangles: the bar from x 0 to 16.8 um, which lies on the rail, and six
stubs into the cell from x 0.975 to 16.03 um. In the layout the stubs meet
only through the bar, so between its first and last stub the rail under a
flop is 15 um of 0.44 um Metal1 at 0.135 ohm per square, about 4.6 ohm. The
solver puts 2 mOhm beside it. In a run of flops that overlap from one row
to the next, only the pieces of rail between two cells' stubs keep any
resistance, and the row's east-west current runs through them. The same
links sit under every cell, but a cell with stubs close together shorts
little.

Fix
---

The grid check's own slow and fast corners (``scripts/power_corner.tcl``,
started by ``scripts/check_power_grid.py``) no longer read
``layout/final.odb`` directly. The script writes the layout as a DEF and a
run-time copy of the platform's cell LEF in which every supply pin keeps
only the Metal1 rectangle that spans the whole cell width; the corner
sessions read the technology LEF, that copy, the SRAM LEFs and the DEF. A
cell then draws its current at the centre of its bar, and the rail keeps
its resistance. All 84 cells of the LEF have such a bar on both supply pins
(168 pins). The SRAM pins keep all their shapes, since a macro's pins are
joined inside it. A supply pin without a bar, or a port line that the
script does not read, stops the check. The bad case
``check_power_grid/cell_pin_without_bar`` (a VDD bar 1.2 um long in a
1.92 um cell) is rejected with::

  POWER GRID FAIL: .../cell_pin_without_bar/cells.lef:44: supply pin VDD of cell_without_bar has 0 Metal1 bars across the whole cell width 1.92 um, expected one

Result on the layout of run full-5650bbd
----------------------------------------

The new check ran on the unchanged run folder of full-5650bbd
(``python3 scripts/check_power_grid.py`` on that folder, 1 min 58 s). Its
verdict::

  POWER GRID PASS: straps, rails and vias under 70% of the LEF limits and drop under 24 mV per rail, at 1.25 times the workload's power, at the slow and fast corners

Worst segment or via in % of the 70% bar and worst drop, at 1.25 times
peak (slow / fast). The powers are the same in both (115.22 mW slow,
170.55 mW fast).

==========================  ===================  ===================
figure                      linked pins          pins cut to the bar
                            (run full-5650bbd)
==========================  ===================  ===================
VDD Metal1                  122.6 / 149.0        34.9 / 42.2
VSS Metal1                  73.5 / 90.3          46.6 / 49.2
VDD Metal5                  56.3 / 68.1          65.2 / 78.8
VSS Metal5                  24.3 / 29.4          26.0 / 31.5
TopMetal1                   8.2 / 9.9            8.4 / 10.2
VDD TopVia1                 15.1 / 18.3          15.7 / 19.1
VDD Via4                    8.0 / 9.7            8.9 / 10.8
VDD drop (mV)               4.46 / 5.42          4.96 / 6.03
VSS drop (mV)               4.31 / 5.24          4.91 / 5.99
check                       FAIL (2)             PASS
==========================  ===================  ===================

Along the rail at y 154.98 between x 1,830 and 2,018, where the flop run
lies, the largest segment current at 1.0 times peak fell from 0.302 mA
(slow) and 0.367 mA (fast) to 45.1 and 54.9 uA. The trial with the
flops' pins taken out of the model gave 40.6 uA there at the typical
corner. The worst Metal1 segments now lie at (1963.03, 1493.10) for VDD
and (853.20, 907.20) for VSS. With the rails at their own resistance, more
current runs in the straps: the worst VDD Metal5, at the edge of the south
pin window where the check takes the 0.62 um width of a via pad, rose from
68.1% to 78.8% at fast, and the drop rose by about 11% at both corners.

Not run and not changed
-----------------------

The typical corner is still sign-off's ``ir`` output, with the links, so
its Metal1 figures and its drop are reported only. Sign-off's own IR figure
(3.87 mV at the typical corner, run full-5650bbd) comes from the same
linked model, so it is likely to be about 11% low, as our two corners
were; that was not run at the typical corner. The layout, the grid and the
flow are unchanged. The SRAM share of the slow and fast power is an
estimate, as in :doc:`power_grid`. The figures of record come from the
full run at the commit that brought this change (:doc:`full_1e5e382`).
