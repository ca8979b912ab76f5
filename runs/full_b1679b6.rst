First full pass, commit b1679b6
================================

Run full-b1679b6 is ``make signoff`` on commit b1679b6 (HB_TAPS = 11, core
2,169.60 x 1,447.74 um, RTL of a0f2ade), from a clean build to GDS, the
views, the whole sign-off and our own checks, with NUM_CORES = 8. It took
about 2 h 10 min: 7 min to placement, 3 min for the clock tree, 10 min of
global route, 28 min of detailed route, 12 min of finish and views, and
73 min of sign-off, 43 of them in DRC.

Results
-------

The verdict was SIGNOFF FAIL, with 22 checks passed.

=============  ======  ===============================================================
check          result  figure
=============  ======  ===============================================================
drc            PASS    0 violations (3 decks, 2,577 s)
lvs            PASS    11 items, macros as black boxes
routing        PASS    0 router violations, 2.874 m of signal wire
antenna        PASS
ir             PASS    4.78 mV worst on VDD (0.40%) at the workload, typical corner
power          PASS    159.8 mW, 64.8 mW of it in the clock network
gatesim        FAIL    18 of 22: MBIST passes on the synthesized and the final
                       netlist; the credit and core_reset runs fail as on RTL
slack          FAIL    func slow setup -1.335 ns (61 endpoints), recovery -0.597 ns
                       (64), hold -0.083 / -0.072 / -0.053 ns slow / typ / fast;
                       shift hold -3.064 ns (75), removal -2.466 ns (6)
electrical     FAIL    54 pins over slew (worst 3.51 ns, limit 2.51), 33 over
                       capacitance (worst 821 fF, limit 600), 13 ports with no
                       buffer (scan ports)
clocks         FAIL    shift port skew 2.81 ns (limit 1.2), clock slew 382 ps at
                       the typical corner on 4 pins (limit 150)
structure      FAIL    reg_rdata[31:27] constant, reg_wdata[31:27] unread, not yet
                       listed
coverage       ERROR   needs every run to pass
bench          OPEN    13 of 15 (credit, core_reset)
mutants        OPEN    needs every run to pass
record         ERROR   no runs/signoff.csv yet
=============  ======  ===============================================================

Own checks: scan flush PASS (8 chains, 8,527 flops), four-state reset PASS,
SRAM clock earliness PASS (0.477 ns least at the fast corner, u_lq0), floorplan
FAIL on utilisation only (56.1% against 52 +- 3), power grid FAIL on two Metal1
rail segments (1.21 and 1.11 mA/um against 0.70 at 1.25 times peak, near
(1,900, 165) um, just north of the south macro row). Static drop at 1.25 times
peak is 5.98 mV (VDD) and 5.90 mV (VSS) against 24 mV.

Causes
------

The worst setup path starts at ``u_sequencer.frame_pos[1]``, a
sg13g2_sdfrbpq_1 that drives 199 fF at 1.26 ns slew, and passes a
sg13g2_buf_1 and a sg13g2_nand2_1 that each drive about 200 fF at 1.4 to
1.9 ns slew. The recovery misses come from the core reset tree, built of
sg13g2_buf_1 cells, the first driving 315 fF at 1.99 ns slew. At global
route the flow's estimate of that first net was 238 fF. Over a sample of
2,214 nets, nominal extraction read 12% above the estimate on nets over
50 fF, and sign-off adds another 12% at the slow corner, so repair saw long
nets about a quarter lighter than sign-off does, and via resistance a tenth.

The shift misses come from the clock mux. Its core_clk input was a leaf of
the core_clk tree, so in shift mode the cfg_clk domain's registers took that
tree's delay twice (5.96 ns against a mean of 3.15 ns).

The utilisation is 56.1% because the clock tree and repair added 0.176 mm²
after placement, 0.145 mm² of it in 3,182 sg13g2_buf_16 clock buffers, the
tree builder's own choice.

What followed
-------------

- Parasitic estimates by corner and repair margins (set_rc.tcl,
  SLEW_MARGIN, CAP_MARGIN), and an ECO stage on the routed database with
  extracted parasitics (eco_repair.tcl). The ECO, tried on this run's
  database, started from the same slack as sign-off (-1.335 ns setup,
  -0.083 ns hold at the slow corner).
- The clock mux input moved to the root of the early SRAM branch.
- Clock buffers sg13g2_buf_4 and sg13g2_buf_8 under a sg13g2_buf_16 root
  (run cts-buffers).
- Buffers at the scan ports, and the two unused register bit ranges listed
  under [[allow]].
- RTL margin on the paths of the clock-tree report (commit 97ad3e6), then RTL
  freeze and the outline derived again from the cell area after the tree.

Not looked into on this run: the two Metal1 rail segments over the current
density limit, and the four clock pins over the slew limit.
