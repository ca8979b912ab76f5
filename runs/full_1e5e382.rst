Run full-1e5e382
================

``make signoff RECORD=1`` on a fresh clone of main at 1e5e382, with an
empty build folder and ``NUM_CORES = 8`` from ``flow/config.mk``. It is
one uninterrupted make, from 04:21:56 to 07:19:18, and the closing run of
the sign-off work on the frozen RTL (97ad3e6). Its flow is that of
5650bbd. The only change since run full-5650bbd is in our grid check,
whose slow and fast corners now read each cell's supply pin as its bar on
the rail (:doc:`rail_pin_model`), and the pending list, which that change
emptied.

The run rebuilt exactly the layout of full-5650bbd: the same md5 for
``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``,
``6_final.odb`` and the final netlist (the GDS differs only in its
header), and ``runs/signoff.csv`` came out unchanged.

Stage times (eight threads, with a CI trial and two KLayout decks on
other cores for part of the time): synthesis 1 min, floorplan 1,
placement 7, clock tree and both mode sessions 5, global route 6,
detailed route 47, ECO 52 (two rounds and a clean extraction), finish and
views 9, sign-off 46 (DRC 44.6 of it), own checks 4.

Verdict
-------

::

  PASS  drc          3 of 3 items passed, 2676 s
          note: density was not checked
  SIGNOFF PASS baldachin_sfb: 30 passed; not applicable: frozen, rebuilt, levels, record

  PASS  signoff-run       SIGNOFF PASS baldachin_sfb: 30 passed; not applicable: frozen, rebuilt, levels, record
  PASS  check-floorplan   check_floorplan: PASS
  PASS  check-scan        SCAN FLUSH PASS: 8 chains, 8641 scan flops
  PASS  check-reset-x     RESET XCHECK PASS: 28 cycles in reset and 1000 after release, no control output X or Z
  PASS  check-power-grid  POWER GRID PASS: straps, rails and vias under 70% of the LEF limits and drop under 24 mV per rail, at 1.25 times the workload's power, at the slow and fast corners
  PASS  check-sram-clock  SRAM CLOCK PASS: 12 macros at least 0.350 ns early at the fast corner, least 0.679 ns (u_lq0.u_sram/u_ram)
  0 of 6 sign-off steps failed

Sign-off passes every check in both modes at the slow, typical and fast
corners, and every one of our own checks passes in the same run.
``signoff/pending`` is empty.

Figures
-------

==========================================  ===================================
figure                                      full-1e5e382
==========================================  ===================================
func setup slow / typ / fast                +0.454 / +1.224 / +1.656 ns
func hold slow / typ / fast                 +0.069 / +0.045 / +0.039 ns
shift setup slow                            +18.421 ns
shift hold slow / typ / fast                +0.069 / +0.045 / +0.039 ns
port skew (worst, shift)                    0.858 ns (limit 1.2)
clock pin slew (typ)                        110.5 ps
electrical, antenna                         pass
DRC, LVS                                    0 violations, 11 of 11
IR drop (sign-off, typ, linked pins)        3.87 mV
IR drop at 1.25 x peak (own)                6.03 mV fast, 4.96 mV slow
Metal1 rail, of the 70% bar (own)           49.2% fast (VSS), 46.6% slow
Metal5 / TopVia1, of the bar (own)          78.8% / 19.1% fast
power at the workload (typ)                 138.9 mW (43.6 clock)
power at the fast corner                    170.6 mW, 129.2 mA
placed cells, cell area                     49,355, 0.987 mm²
utilisation (own check)                     52.4%
SRAM clock early, slow / fast               1.567 / 0.679 ns
scan                                        8 chains, 8,641 flops
==========================================  ===================================

The own figures are those of ``make check-power-grid`` in this run
(``build/checks/power_grid/ir_drop.txt`` and ``em.txt``). Its slow and
fast power rest on the kit's SRAM Liberty at those corners, which has no
leakage, so their SRAM share is an estimate. From ``em.txt``, the fast
corner::

  Metal1        99541       0.2364    0.2955   0.700   42.2%  0.104 mA on 0.44 um at (1963.03, 1493.10)-(1967.52, 1493.10)
  Metal5        48794       0.8824    1.1030   1.400   78.8%  0.547 mA on 0.62 um at (803.72, 49.12)-(835.64, 49.14)
  TopVia1       10417       0.1494    0.1867   0.980   19.1%  1.643 mA over 11 cuts at (1755.36, 28.12), 1107 more carry no current in the solver's model
  (VSS) Metal1  98998       0.2757    0.3446   0.700   49.2%  0.121 mA on 0.44 um at (853.20, 907.20)-(855.64, 907.20)

The worst five func setup paths at the slow corner are those of run
full-5650bbd (:doc:`full_5650bbd`), since the database is the same: the
worst is sw_valid to u_ingress.link_valid at +0.454 ns.

``runs/ir_drop.png`` now shows our fast corner of this run (every instance
pin, 7.56 um bins, 0 to 4.82 mV at 1.0 x peak), drawn by
``scripts/ir_drop_png.py build/checks/power_grid/corners/fast
runs/ir_drop.png --supply 1.32 --bin-um 7.56``. ``runs/layout.png`` was
drawn from the final database of run full-5650bbd, which is the same file.

Checks on the GDS outside sign-off
----------------------------------

Two of the kit's KLayout decks ran on the GDS of run full-5650bbd, whose
layout this run rebuilt, as information for the level above
(doc/integration.rst):

- ``run_drc.py --density_only`` (10.5 min on 4 threads): the block has no
  fill, and Activ (33.1% against a 35% minimum), Metal1 to Metal5 (13.2%
  to 25.3% against 35%) and TopMetal2 (0.6% against 25%) are under the
  kit's minimum density, with local fill-window rules also failing.
  TopMetal1 is at 49.6% and GatPoly at 23.7%, both within limits.
- ``antenna.drc`` (17 min): no violation. The stricter copy of the deck,
  which gives no credit to a diode that only a higher metal joins,
  flagged four gates at cumulative ratios of 201.0 to 226.3 against 200,
  three of them inside SRAM macros (u_lq1 A_ADDR[3] and B_ADDR[3], u_l3q
  B_CLK) and one at the GATE input of u_engine2.u_pre_gate.

Not done
--------

Fill was not added, so density stays with the level above. The Liberty
views and the abstract were built by this run but not tried in a level
above. Our grid check's typical corner is still sign-off's linked model,
reported only.
