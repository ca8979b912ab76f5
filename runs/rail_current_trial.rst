Rail current in a run of scan flops north of u_sch3a
====================================================

In run full-e321849 (``make signoff RECORD=1`` at commit e321849) every
strap, via and drop passed our grid check except one VDD Metal1 rail
segment. ``make check-power-grid`` gave:

::

  fast, VDD  Metal1  283633  0.8343  1.0429  0.700  149.0%  0.367 mA on 0.44 um at (1925.21, 154.98)-(1925.47, 154.98)
  FAIL: slow VDD Metal1 segment at (1925.21, 154.98)-(1925.47, 154.98) carries 0.8582 mA/um, over 0.700 mA/um
  FAIL: fast VDD Metal1 segment at (1925.21, 154.98)-(1925.47, 154.98) carries 1.0429 mA/um, over 0.700 mA/um

The worst VSS rail was 90.3% of the bar at fast, at (1980.67, 158.76). In
run full-9126cb5 the worst VDD rail carried 0.227 mA at (838.01, 200.34).

Cause
-----

The segment lies on the second VDD rail north of the south macro row, at
the east edge of the rail's via stack under the TopMetal1 strap at
x 1,915.36 to 1,925.36. It lies inside a run of 16 sg13g2_sdfrbpq_1 flops in the two
rows that share this rail, between x 1,830.24 and 2,017.92, which cover
181.9 um of those 187.7 um (u_sequencer.g_macro[4] and [5] wdata_q and
u_sch3a's collar pin_addr). The flops overlap from one row to the other.
The segment runs from the east supply stub of g_macro[4].wdata_q[11]
(x 1,909.44 to 1,926.24, lower row) to the west stub of wdata_q[13]
(x 1,924.80 to 1,941.60, upper row).

The current does not come from the nearby stacks, and the cells nearby
draw little of it. From sign-off's ``ir/VDD.current.csv`` and
``power/instances.tsv`` of run full-e321849 (typical corner, at peak):

- The segment carries 0.328 mA (0.367 mA at fast).
- Via1 of the stack at x 1,920 passes 40.5 uA into this rail, and that of
  the stack at x 1,960 passes 13.2 uA (45.4 and 14.7 uA at fast).
- The 15 cells on this rail between the two stacks draw 4.8 uA, and the
  61 cells between them in the rows from y 143 to 176 draw 24 uA.
- The seven g_macro[4] flops are idle (0.65 nW each), and the six
  g_macro[5] and three collar flops draw 5.7 uW each, 0.052 mW for all
  16.
- Of the three sg13g2_buf_16 at y 158.76, clkbuf_2_3__f of g_macro[4] is
  idle and clkbuf_2_1__f and clkbuf_2_0__f of g_macro[5] draw 26.4 and
  25.0 uW, 43 uA together. They sit in the row from y 158.76 to 162.54
  and are fed from the rail at y 162.54, not from this one.
- At fast, 62 short pieces of this rail between x 1,718 and 2,115 carry
  over 0.1 mA. Those we looked at, like this segment, lie between the
  supply stubs of two flops.

The instance voltages on the rail fall from 1.19813 V at x 1,701 to
1.19637 V at x 2,243, because the south-east of the die is fed from the
south tap at 3W/4 (x 1,589.5 to 1,799.5). The current file does not
balance at the segment's ends: each end node lists only the segment and
one neighbour with under 4 uA. The rest of the current flows through
links that the solver adds between the shapes of one cell's supply pin
and does not write out. The flop's VDD pin has seven shapes, the 16.8 um
bar on the rail and six stubs from x 0.975 to 16.03 um, so each flop
shorts about 15 um of rail. A run of overlapping flops leaves only the
pieces between two flops' stubs as resistance. Between the two stacks,
the 0.8 um VDD Metal5 strap at y 145.13 carries 43 uA. A bare 0.44 um
rail has 2.4 times its resistance per micron and would carry about 18 uA
at the same voltage step, but this rail carries up to 0.328 mA.

We checked this on the rebuilt grid (below) with the VDD and VSS pins of
the 16 flops disconnected, which takes their links out of the solver's
model. The rail between x 1,880 and 2,000 then carried at most 40.6 uA
at the typical corner, and the stacks at x 1,920 and 1,960 passed 9.2
and 21.0 uA into it. The cause is the flop run in the first rows north
of the south macro row, where the supply current heads east, and not the
stack spacing or the clock buffers.

Trials
------

Each grid was rebuilt on a copy of ``layout/final.odb`` of run
full-e321849 by ``scripts/grid_trial.tcl``. Sign-off's own ``ir/VDD.tcl``
and ``ir/VSS.tcl`` of that run were then run on it with only the
database path changed. ``scripts/check_power_grid.py`` was run on a copy
of the run folder whose ``layout/final.odb`` and ``ir`` are the trial's.
The grid rebuilt with the unchanged ``flow/scripts/pdn.tcl`` gave exactly
the run's figures (55,325 VDD and 54,937 VSS supply shapes and vias,
749,853 and 733,600 resistors, the same two failing lines).

- Half rail span: TopMetal1 straps 5 um wide at a 20 um pitch, the same
  metal share, so every rail meets a stack of its net every 20 um. Every
  tap reached 10 or 11 TopMetal1 straps (PDN_TAP_MIN_STRAPS is 3). The
  tap hook drew 34 gap bridges per net and left out 11 beside the other
  net's new stacks (45 and 0 before), and 5 VDD and 27 VSS row-end
  bridges (15 each before). The rail got slightly worse. Halving the
  span halves both the voltage step between two stacks and the
  resistance of the flop run between them, so the current through the
  run stays.
- Wide macro straps: the SRAM grid's Metal5 straps 4 um wide with 6 um
  spacing (2 um and 8 um before), to lower the east-west step along the
  south macro row, which the first rows follow through the TopMetal1
  straps. Every tap still reached 5 straps. The rail fell by 16%, not
  the 33% it needs. The tap hook left out more row-end bridges (8 VDD
  and 6 VSS drawn, 45 and 44 gap bridges), and the Metal5 at the edges
  of the south pin window went over the bar.
- Flop run out of the model: the unchanged grid with the supply pins of
  the 16 flops disconnected, as above, through the whole check. This is
  not a design that can be built. It shows what the rail figures would
  be with this run broken up and nothing else changed.

Worst segment or via in % of the 70% bar and worst drop, at 1.25 x peak
(slow / fast):

==========================  ===============  ===============  ===============  ===============
figure                      full-e321849     half rail span   wide macro       flop run out
                            (rebuilt)                         straps           of the model
==========================  ===============  ===============  ===============  ===============
VDD Metal1                  122.6 / 149.0    128.1 / 155.6    103.0 / 125.1    78.4 / 95.4
VSS Metal1                  73.5 / 90.3      79.5 / 97.7      68.6 / 82.8      74.3 / 90.3
Metal5                      56.3 / 68.1      30.7 / 37.1      98.3 / 118.9     56.3 / 68.1
TopMetal1                   8.2 / 9.9        7.5 / 9.1        9.0 / 10.9       8.2 / 9.9
vias (TopVia1 unless noted) 15.1 / 18.3      22.8 / 27.6      6.3 / 7.6 Via4   15.1 / 18.3
VDD drop (mV)               4.46 / 5.42      4.62 / 5.61      3.91 / 4.74      4.49 / 5.46
VSS drop (mV)               4.31 / 5.24      4.57 / 5.55      3.94 / 4.77      4.33 / 5.27
check                       FAIL (2)         FAIL (2)         FAIL (4)         PASS
==========================  ===============  ===============  ===============  ===============

The worst VDD Metal1 segment stayed at (1925.21, 154.98) in both trials.
In the first it lies 2.5 um west of the nearest VDD stack (x 1,927.96 to
1,932.76). In the second the worst Metal5 lies at the edges of the south
pin window, at (802.88, 50.38) for VDD and (1425.08, 98.28) for VSS,
where the check takes the 0.62 um width of a via pad. That trial also
lowered the worst drop, to 4.74 mV at fast. With the flop run out of the
model the worst VDD rail is at (838.01, 200.34), the place of run
full-9126cb5's worst, with 0.235 mA at fast, and the worst VSS rail is
at (1957.37, 166.32). ``flow/scripts/pdn.tcl`` is unchanged, since
neither grid trial is a fix.

What was not run
----------------

Routing was not redone. The signal wires of the routed database stay, so
the new via stacks and straps short them, and these shorts were not
judged. DRC, LVS and timing were not run on either trial grid, nor was the
floorplan stage of the flow. No placement was changed. The slow and fast
figures come from our own corner analysis, and the SRAM power in them is
an estimate, as in :doc:`power_grid`.

Still open
----------

The miss follows the placement of the flop run, and a grid change that
keeps the east-west step of the south-east leaves it over the bar. The
next trial is a placement one, to break up long runs of overlapping
sdfrbpq_1 on one rail in the first rows north of the south macro row, and
it needs placement and routing to be run. Even then the worst rail stays
at 95.4% of the bar at fast, so a similar run elsewhere can fail again.
In the layout the shapes of a flop's supply pin meet only through the
rail, so the solver's links overstate the current of such a rail (40.6 uA
here at the typical corner with the run out of the model, against
0.328 mA). Our check reads the solver's currents as they are. Whether run
full-9126cb5 had such a run of flops there was not queried.

Follow-up
---------

The links are an artefact of the solver's model, not of the layout. Our
check's own corners now read each cell's supply pin as its bar on the rail
(:doc:`rail_pin_model`). On the layout of run full-5650bbd, which is that
of full-e321849, the rail through the flop run then carries at most
54.9 uA at fast instead of 0.367 mA.
