Runs
====

Each row is one flow run that decided something. Slack is in ns at the slow
corner (hold also at the fast corner), from the stage named, with the
parasitics that stage has. Cells are placed standard cells with scan flops,
ties and repair buffers, without fill; area is standard-cell area.
Function-only runs (bench, gate-level, coverage, mutants) have records of
their own, the last :doc:`function_57caa38`. ``runs/signoff.csv`` holds the
figures of run full-f6c9562, written by ``make signoff RECORD=1``, against
which later sign-off runs are compared. Its rows of baldachin_sfb_eco1 come
from the sign-off of run eco1-dev2, at a86742c.

The shift-mode clock tap, shift-mode hold and clock pin slew have records
of their own (:doc:`shift_clock_tap`, :doc:`shift_hold`,
:doc:`clock_leaf_slew`), as do the ECO rounds (:doc:`eco_rounds`), the rail
current beside the macro gaps (:doc:`power_grid`), the DRC of the grid's
row-end bridges (:doc:`grid_drc`), the rail current in a
run of scan flops in run full-e321849 (:doc:`rail_current_trial`), the
cell supply pins in the grid check's model (:doc:`rail_pin_model`), the
hand-off views of run full-aab7ca4 (:doc:`views_aab7ca4`) and the Liberty
model of run full-5650bbd against the block (:doc:`views_5650bbd`).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS
     - TNS
     - hold slow / fast
     - overflow
     - DRC
     - cell area (mm2)
     - cells
     - record
   * - place-hb15
     - fe22545
     - 3_place, before timing repair
     - -8.13
     - -2489
     - -0.670 / -0.272
     - not run
     - not run
     - 1.025
     - 53,339
     - :doc:`hb_taps_choice`
   * - place-hb11
     - fe22545 with HB_TAPS = 11
     - 3_place, before timing repair
     - -7.59
     - -877
     - -0.665 / -0.270
     - not run
     - not run
     - 0.886
     - 45,424
     - :doc:`hb_taps_choice`
   * - place-outline52
     - see record
     - 3_place, before timing repair
     - -8.54
     - -1031
     - -0.671 / -0.272
     - not run
     - not run
     - 0.886
     - 45,442
     - :doc:`outline_52`
   * - place-long-paths
     - 7d33452 with the first outline
     - 3_place, before timing repair
     - -1.06
     - -57.3
     - -0.672 / -0.273
     - not run
     - not run
     - 0.830
     - 42,086
     - :doc:`long_paths`
   * - place-a071add
     - a071add
     - 3_place after timing repair; global route on it
     - -0.014
     - -0.014
     - +0.004 / +0.001
     - 0
     - not run
     - 0.841
     - 42,819
     - :doc:`placed_a071add`
   * - full-b1679b6
     - b1679b6
     - whole pass: 6_final, sign-off
     - -1.335
     - -25.18
     - -0.083 / -0.053 (func)
     - 0
     - 0
     - 1.017
     - 48,276
     - :doc:`full_b1679b6`
   * - place-b-rtl
     - 97ad3e6, flow of a0f2ade
     - 4_cts after repair; 5_1_grt
     - +0.082
     - 0
     - +0.132 / +0.007
     - 0
     - not run
     - not read
     - not read
     - :doc:`rtl_margin`
   * - cts-buffers
     - 97ad3e6, flow of 2414bc9
     - 4_cts after repair, three tree settings
     - -0.053
     - not read
     - +0.092 / +0.024
     - not run
     - not run
     - 0.976
     - 48,747
     - :doc:`cts_buffers`
   * - full-aab7ca4
     - aab7ca4 (RTL 97ad3e6)
     - whole pass with ECO: 6_final, sign-off
     - +0.093
     - 0
     - func +0.112 / +0.039; shift -1.810 / -0.822
     - 0
     - 0
     - 0.994
     - 49,727
     - :doc:`full_aab7ca4`
   * - cts-tap
     - placement of full-aab7ca4, flow of 59e05e3
     - 4_cts after repair and shift-mode hold
     - -0.033
     - not read
     - func +0.170 / +0.050; shift +0.170 / +0.050
     - not run
     - not run
     - not read
     - not read
     - :doc:`shift_clock_tap`
   * - place-tdp
     - floorplan of full-aab7ca4, ed86b9d settings
     - 3_place; 4_cts; 5_1_grt
     - +0.762 placed, +0.147 after the tree, no miss at global route
     - 0
     - func +0.146 / +0.046; shift +0.147 / +0.050 (tree)
     - 0
     - not run
     - 0.849 placed
     - 43,013 placed
     - :doc:`place_tdp`
   * - full-9126cb5
     - 9126cb5 (RTL 97ad3e6); first make stopped in the ECO and went on
     - whole pass with ECO rounds: 6_final, sign-off
     - +0.383
     - 0
     - func +0.055 / +0.041; shift +0.055 / +0.041
     - 0
     - 231
     - 0.990
     - 49,524
     - :doc:`full_9126cb5`
   * - full-e321849
     - e321849, one make from an empty build
     - whole pass: 6_final, sign-off; same layout as full-5650bbd
     - +0.454
     - 0
     - func +0.069 / +0.039; shift +0.069 / +0.039
     - 0
     - 0
     - 0.987
     - 49,355
     - :doc:`full_5650bbd`, :doc:`rail_current_trial`
   * - full-5650bbd
     - 5650bbd (RTL 97ad3e6), one make from an empty build
     - whole pass: 6_final, sign-off (SIGNOFF PASS; own grid check fails)
     - +0.454
     - 0
     - func +0.069 / +0.039; shift +0.069 / +0.039
     - 0
     - 0
     - 0.987
     - 49,355
     - :doc:`full_5650bbd`
   * - full-1e5e382
     - 1e5e382 (RTL 97ad3e6), one make from an empty build
     - whole pass: 6_final, sign-off (SIGNOFF PASS; every own check passes);
       same final database as full-5650bbd
     - +0.454
     - 0
     - func +0.069 / +0.039; shift +0.069 / +0.039
     - 0
     - 0
     - 0.987
     - 49,355
     - :doc:`full_1e5e382`, :doc:`rail_pin_model`
   * - release-dbd3f63
     - dbd3f63 (release 1.1), one make from an empty build
     - whole pass: 6_final (ECO rounds +0.454 / +1.648); sign-off 29 passed,
       failed only its lock check, on the ECO's locked limits file that
       dbd3f63 predates
     - +0.454
     - 0
     - func +0.069 / +0.039; shift +0.069 / +0.039
     - 0
     - 0
     - not read
     - not read
     - :doc:`eco1_development`
   * - eco1-dev
     - cccbf5b, ECO 1 on the final database of release-dbd3f63
     - patch and two ECO rounds; round 1 extraction -0.148 on new paths only,
       round 2 extraction nothing over; its sign-off (e12f730) 30 passed,
       failed clocks (two new flops on a clock-gate trunk, 165 ps pin slew)
       and record
     - +0.189
     - 0
     - func +0.076 / +0.020; shift +0.076 / +0.020
     - 0
     - 0
     - not read
     - 49,321 start cells; 423 copied in, 55 repair buffers, 47 removed
     - :doc:`eco1_development`
   * - eco1-dev2
     - a7acaa2, ECO 1 with the leaf fix on the same database
     - patch and two ECO rounds; round 2 extraction nothing over; its
       sign-off (4f87397) SIGNOFF PASS, every own check passes
     - +0.169
     - 0
     - func +0.066 / +0.039; shift +0.066 / +0.039
     - 0
     - 0
     - 0.993
     - 49,828; 423 copied in, 50 repair buffers, 46 diodes, 47 removed
     - :doc:`eco1_development`
   * - trial-df349f8
     - df349f8, RTL with CLIP and the five mends; build on a reused folder
     - whole pass: 6_final, sign-off with the bench of its day: every
       physical check passes; bench, coverage, mutants, gatesim fail on the
       old grant expectations; every own check passes
     - +0.126
     - 0
     - func +0.168 / +0.041; shift +0.168 / +0.041
     - 0
     - 0
     - 0.990
     - 49,757
     - :doc:`full_b3ec120`
   * - full-b3ec120
     - 36cac6e build from an empty folder, sign-off at b3ec120 (same RTL
       and flow)
     - whole pass: 6_final, sign-off (SIGNOFF PASS, 30 passed; every own
       check passes); same database as trial-df349f8
     - +0.126
     - 0
     - func +0.168 / +0.041; shift +0.168 / +0.041
     - 0
     - 0
     - 0.990
     - 49,757
     - :doc:`full_b3ec120`

   * - trial-b5b9a11
     - b5b9a11, register port mend; build from an empty folder
     - whole pass: 6_final, sign-off: every item but electrical passes;
       electrical fails 6 fanout items (two clock buffers of
       u_ingress.status_clk at 16, limit 8); every own check passes
     - +0.464 (ECO round 4 extraction)
     - 0
     - func +0.113 / +0.050 (ECO round 4 extraction)
     - 0
     - 0
     - not recorded
     - not recorded
     - :doc:`full_f6c9562`
   * - full-f6c9562
     - trial-b5b9a11's stages to 5_3_fillcell, ECO stage and later at
       3805180 (clock fanout split), sign-off at f6c9562
     - whole pass: 6_final, sign-off (SIGNOFF PASS, 30 passed; every own
       check passes)
     - +0.420
     - 0
     - func +0.113 / +0.050; shift +0.113 / +0.050
     - 0
     - 0
     - 0.987
     - 49,605
     - :doc:`full_f6c9562`
