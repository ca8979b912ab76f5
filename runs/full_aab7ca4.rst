Full pass at RTL freeze, commit aab7ca4
========================================

Run full-aab7ca4 is ``make signoff`` from an empty build folder on the frozen
RTL (97ad3e6, HB_TAPS = 11), the derived outline (core 2,228.64 x
1,485.54 um) and the flow of aab7ca4, with NUM_CORES = 8. The make was
started once at f5b2760, stopped after global route and started again with
the ECO stage of aab7ca4 (the stages before it are the same in both), and
stopped again before the sign-off step, which ran as ``make signoff
RECORD=1`` to write ``runs/signoff.csv``. About 2 h 20 min in all: 12 min
to placement, 3 min of clock tree, 10 min of global route, 28 + 10 min of
detailed route with its antenna round, 25 min of ECO, 10 min of finish and
views, 45 min of sign-off (DRC 43 min) and 3 min of our own checks.

The bench, gate-level, coverage and mutant figures here come from the bench
before commit 4c045a4, under which two runs failed. Runs function-4c045a4
and function-57caa38 repeat those checks with the corrected bench on the
same netlists (:doc:`function_57caa38`).

Sign-off
--------

The verdict was SIGNOFF FAIL, 21 checks passed.

=============  ======  ===============================================================
check          result  figure
=============  ======  ===============================================================
drc            PASS    0 violations (2,571 s)
lvs            PASS    11 items, macros as black boxes
routing        PASS    0 router violations, 2.865 m of signal wire
slack, func    PASS    setup +0.093 ns slow (``u_ingress.g_slot[4].enable_field`` to
                       ``occupancy[7]``), +1.282 typ, +1.679 fast; hold +0.112 /
                       +0.072 / +0.039 ns; recovery +0.556 ns slow
slack, shift   FAIL    hold -1.810 / -1.155 / -0.822 ns (``u_regport.held_wdata`` to
                       ``wdata_copy``, 38 endpoints); output hold on reg_rdata
                       -1.420 / -0.913 / -0.649 ns (29 ports); removal -0.026 ns fast
                       (core_rst_n to the synchroniser); setup +17.1 ns
clocks         FAIL    shift port skew 2.06 ns slow, 1.29 typ (limit 1.2); one clock
                       pin at 158 ps typical slew (limit 150)
electrical     FAIL    15 pins over slew (worst u_l2q A_DIN[18] 0.756 against
                       0.595 ns), 5 over capacitance (two ECO buffers, 405.6 fF
                       against 300)
antenna        FAIL    one net at ratio 200.15 against 200
crossings      FAIL    scan output 4 fed by a cfg_clk flop; listed with its reason
                       after this run, and passing in run function-4c045a4
ir             PASS    4.62 mV on VDD, 4.31 on VSS (0.38%), typical corner
power          PASS    141.2 mW at the workload, 45.5 in the clock network
goals          PASS    throughput 1.0, die area 3,424,693 um²
placement      PASS    49,727 cells, 52.56% utilisation
record         N/A     16 figures written to runs/signoff.csv
=============  ======  ===============================================================

Our own checks: floorplan PASS on the final database (52.6% against
52 +- 3), scan flush PASS (8 chains, 8,641 flops), four-state reset PASS,
SRAM clock PASS (at least 1.308 ns early at slow, 0.565 ns at fast, both at
u_lq0), power grid FAIL on two Metal1 rail segments (0.92 and 0.72 mA/um
against 0.70 at 1.25 times peak, north of u_sch3a) with a static drop of
5.77 mV (VDD) and 5.38 mV (VSS) at 1.25 times peak against 24 mV.

ECO
---

The ECO started from extracted parasitics at -0.066 ns setup (slow) and
-0.078 ns hold (fast), where run full-b1679b6, without an ECO, ended at
-1.335 and -0.053 ns. It resized 6 cells, added 17 buffers for slew
and load and 159 hold buffers, and routed 1,096 nets again.

Causes of the misses
--------------------

- Shift mode: the clock mux's core_clk input now hangs on the root of the
  early SRAM branch, so the cfg_clk domain in shift mode clocks 2.06 ns
  ahead of the core_clk mean (reg_rdata flops at 1.325 ns against
  3.384 ns). In full-b1679b6 the same input was a leaf of the core_clk tree
  and 2.81 ns late. The input must join core_clk where its arrival plus the
  cfg_clk tree's own delay (about 1 ns) meets the register mean, about
  2.3 ns down the tree at the slow corner.
- Slew, capacitance and the antenna net: the ECO repairs new nets with no
  parasitics (EST-0027) and is not followed by a second extraction, and its
  antenna round comes before its last detailed route.

Next
----

- Tap the clock mux input from the core_clk tree at the depth above, by
  script after the tree, and repair hold in shift mode as well.
- A second ECO round on the new extraction, with the antenna repair on the
  global route ahead of the detailed route.
- Trace the two Metal1 rail segments. The cells within 40 um of them draw
  under 0.05 mW (power/instances.tsv), against about 0.4 mA in one
  segment, so the current passes through them from elsewhere, possibly from
  the neighbouring schedule macros.
