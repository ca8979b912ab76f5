Outline sized for 52% at 11 taps
================================

The first placements used the plan's first estimate of the core, 2,030 by
1,355 um. At HB_TAPS = 11 that gave 59.4% utilisation (run place-hb11), and
the floorplan target check failed on utilisation against 52 ± 3%. We sized
the core again for 52% from the measured area (0.886 mm2 of cells and
0.746 mm2 of macros), 3:2 with the long side east-west, on whole sites and
rows: 2,169.60 by 1,447.74 um, die 2,200.32 by 1,477.98 um. The outline is
derived once more at RTL freeze.

Run place-outline52 is the RTL of commit fe22545 with HB_TAPS = 11, placed
with that outline (make place, NUM_CORES = 8, about 10 minutes to detailed
placement).

======================================  =====================================
check                                   result
======================================  =====================================
make check-floorplan                    PASS: utilisation 52.0%, middle strip
                                        361 um open west and 362 um east,
                                        five taps per rail at W/6, W/2, 5W/6
                                        north and W/4, 3W/4 south, Metal2 to
                                        Metal5, eight chains of 1,117 and
                                        1,118 flops
make early                              SIGNOFF PARTIAL: sdc 23 of 23,
                                        constrained 19 of 19, exceptions
                                        3 of 3, both modes
placed cells                            45,442 (8,942 flops, 9,474 buffers
                                        and inverters, 98 clock gates,
                                        1,967 ties)
slow corner, ideal clocks               WNS -8.54 ns, TNS -1,031 ns
fast corner                             hold -0.272 ns, setup +0.815 ns
======================================  =====================================

The slack is before any timing repair, and the worst paths are the ones the
RTL still carries: the engines' child-state read and pre-add in one stage,
the combiners' round and saturate behind a long carry, and the leaf write
pointer behind the ingress slot decode. Those are being cut in the RTL; a
copy with the engines split reached -1.0 ns at the same stage, which is not
yet verified by the bench and is not in this commit. Global route was not
run on this placement.

The picture runs/layout.png is of this database, made by make layout-png
(scripts/layout_png.py).
