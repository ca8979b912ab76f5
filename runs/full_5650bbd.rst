Run full-5650bbd
================

``make signoff RECORD=1`` on a fresh clone of main at 5650bbd, with an
empty build folder and ``NUM_CORES = 8`` from ``flow/config.mk``. It is
one uninterrupted make, from 00:48 to 03:39, and the release run of
release 1.0. Its flow is that of e321849: the row-end bridges of the grid
join the net's rail stacks (:doc:`grid_drc`), and every scan chain ends on
its core_clk run, so no cfg_clk flop drives a scan output and the crossing
entry that had to follow the placement is gone. 5650bbd itself only
empties ``signoff/pending``.

Run full-e321849, the same make at e321849, started an hour earlier and
built exactly the same layout (the same odb hashes for placement, tree and
detailed route, the same final netlist). Its verdict was SIGNOFF FAIL on
one item only, the DRC row still in the pending list with nothing under
it, which is why 5650bbd removed the row and this run was started. The two
runs shared the machine for two hours, so the stage times below are
longer than on a machine of its own.

Stage times (eight threads): synthesis 1 min, floorplan under 1,
placement 6, clock tree and both mode sessions 4, global route 6,
detailed route 46, ECO 51 (two rounds and a clean extraction), finish and
views about 16, sign-off 40 (DRC 39.8 of it), own checks 10.

Verdict
-------

::

  PASS  crossings    7 of 7 items passed, 165 s
  PASS  lvs          11 of 11 items passed, 722 s
  PASS  drc          3 of 3 items passed, 2385 s
          note: density was not checked
  SIGNOFF PASS baldachin_sfb: 30 passed; not applicable: frozen, rebuilt, levels, record

  PASS  signoff-run       SIGNOFF PASS baldachin_sfb: 30 passed; not applicable: frozen, rebuilt, levels, record
  PASS  check-floorplan   check_floorplan: PASS
  PASS  check-scan        SCAN FLUSH PASS: 8 chains, 8641 scan flops
  PASS  check-reset-x     RESET XCHECK PASS: 28 cycles in reset and 1000 after release, no control output X or Z
  FAIL  check-power-grid  POWER GRID FAIL: 2 over the limits
  PASS  check-sram-clock  SRAM CLOCK PASS: 12 macros at least 0.350 ns early at the fast corner, least 0.679 ns (u_lq0.u_sram/u_ram)

Sign-off passes every check in both modes at the slow, typical and fast
corners. One of our own checks fails, on one VDD Metal1 rail segment:

::

  FAIL: slow VDD Metal1 segment at (1925.21, 154.98)-(1925.47, 154.98) carries 0.8582 mA/um, over 0.700 mA/um
  FAIL: fast VDD Metal1 segment at (1925.21, 154.98)-(1925.47, 154.98) carries 1.0429 mA/um, over 0.700 mA/um

The segment lies in a run of 16 overlapping scan flops in the first rows
north of u_sch3a, whose supply pin shapes the IR solver joins with links,
so the run carries the eastward current of those rows over short pieces
of rail. Two grid trials (half the TopMetal1 pitch, wider macro straps)
did not bring it under the bar, and with the flops' pins taken out of the
solver's model the check passes at 95.4% (:doc:`rail_current_trial`).
The miss stands in ``signoff/pending``. The design is therefore not signed
off, although the sign-off command passes.

Figures against run full-9126cb5
--------------------------------

=====================================  ======================  ======================
figure                                 full-9126cb5            full-5650bbd
=====================================  ======================  ======================
verdict                                SIGNOFF FAIL            SIGNOFF PASS
                                       (crossings, drc)
func setup slow / typ / fast           +0.383 / +1.186 /       +0.454 / +1.224 /
                                       +1.629 ns               +1.656 ns
func hold slow / typ / fast            +0.055 / +0.043 /       +0.069 / +0.045 /
                                       +0.041 ns               +0.039 ns
shift setup slow                       +17.833 ns              +18.421 ns
shift hold slow / typ / fast           +0.055 / +0.043 /       +0.069 / +0.045 /
                                       +0.041 ns               +0.039 ns
port skew (worst, shift)               0.778 ns                0.858 ns (limit 1.2)
clock pin slew (typ)                   114.6 ps                110.5 ps
electrical, antenna                    pass                    pass
IR drop (sign-off, typ)                3.90 mV                 3.87 mV
IR drop at 1.25 x peak (own)           5.46 mV fast,           5.42 mV fast,
                                       4.49 mV slow            4.46 mV slow
Metal1 rail, of the 70% bar (own)      93.1% fast,             149.0% fast,
                                       76.5% slow              122.6% slow
Metal5 / TopVia1, of the bar (own)     71.2% / under 19%       68.1% / 18.3%
DRC violations                         231                     0
LVS                                    11 of 11                11 of 11
power at the workload (typ)            139.4 mW (43.9 clock)   138.9 mW (43.6 clock)
power at the fast corner               171.2 mW, 129.7 mA      170.6 mW, 129.2 mA
placed cells, cell area                49,524, 0.990 mm²       49,355, 0.987 mm²
utilisation (own check)                52.46%                  52.4%
SRAM clock early, slow / fast          1.561 / 0.676 ns        1.567 / 0.679 ns
core_clk insertion, slow               3.829 ns                3.826 ns
=====================================  ======================  ======================

The own figures are those of ``make check-power-grid`` (per-corner IR
and EM reports in ``build/checks/power_grid``). The slow and fast figures
rest on the kit's SRAM Liberty at those corners, which has no leakage, so
the SRAM share of them is an estimate.

Worst paths
-----------

The worst five func setup paths at the slow corner (sign-off's
``timing/func/slow_1p08V_125C/setup.rpt``, core_clk group):

=========  ====================================  ====================================
slack      start                                 end
=========  ====================================  ====================================
+0.454 ns  sw_valid                              u_ingress.link_valid
+0.534 ns  u_ingress.g_slot[2].enable_field      u_ingress.occupancy[4]
+0.612 ns  sw_slot[1]                            u_ingress.link_slot[1]
+0.615 ns  sw_slot[0]                            u_ingress.link_slot[0]
+0.628 ns  u_sequencer.p3_loaded[2]              u_sequencer.p4_read[2]
=========  ====================================  ====================================

Three of the five are switch-link inputs, whose capture flops still lie
far from the west edge. Worst hold is +0.039 ns at the fast corner
(u_engine3.tree_sample[1] to u_engine3.window[65], a scan path).

Not done
--------

Sign-off's DRC does not check density. The Liberty views and the
abstract were built by this run but not tried in a level above. The rail
miss was not tried with a placement change.
