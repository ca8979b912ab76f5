Placed database at a071add
==========================

Run place-a071add is commit a071add (HB_TAPS = 11, core 2,169.60 by
1,447.74 um) through ``make place``, which now ends with ORFS's
place_repair_timing step, with NUM_CORES = 8. Synthesis to repaired
placement took about 12 minutes; the repair step took 44 s. Slack is from
``make place-report`` (func SDC with scan enable held, placement
parasitics, ideal clocks).

==============================  =========================================
figure                          value
==============================  =========================================
placed cells                    42,819 (8,527 scan flops, 9,079 buffers
                                and inverters, 104 clock gates, 1,970 ties)
cell area                       0.841 mm2, macros 0.746 mm2
utilisation                     50.5%
setup, slow corner              WNS -0.014 ns, TNS -0.014 ns
                                (u_ingress.grant_left[63])
hold, slow / fast               +0.004 / +0.001 ns
setup, fast corner              +1.381 ns
global route on this database   0 overflow (H 0, V 0), 22.9% of resources,
                                3.29 m of wire; clock nets routed as
                                signals, since no tree is built yet
make early                      SIGNOFF PARTIAL: sdc 23 of 23, constrained
                                19 of 19, exceptions 3 of 3
make check-floorplan            PASS, eight chains of 1,065 and 1,066
make check-scan                 PASS on the same RTL at 7d33452 (run
                                place-repair, 8,527 flops)
==============================  =========================================

The worst setup slack is within 5% of the period at the slow corner. The
figure is before the clock tree, so it does not yet carry clock skew or the
port budgets from the mean arrival. The global route was run by a script of
its own on the placed database (global_route with the flow's layer
adjustments), not by the flow's grt stage, which needs the tree.

Before the repair step, the same placement read -2.49 ns at the slow corner,
worst at u_regport.read_hold; repair resized 36 cells, inserted 2 buffers and
641 hold buffers at the SRAM inputs (ideal clocks).

Not run on this database: clock tree, detailed route, GDS, the whole
sign-off.
