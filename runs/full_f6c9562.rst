Run full-f6c9562
================

The layout of the RTL whose register port keeps a dropped request raised
until its own acknowledge has come back (doc/design_review.rst, MR-12), with
the clock fanout split of the ECO rounds. The rest of the RTL, flow,
constraints and outline are those of release 2.0.

Cause and fix
-------------

After a core reset cleared reg_ack under a host that had already seen it,
the request level made the core repeat the access. The host then lowered
reg_req and raised its next request at once. The port dropped the repeat by
lowering its request level and loaded the next request while the repeat's
acknowledge was still in the synchroniser, which was held clear until two
cfg_clk edges after the reset. That acknowledge then ended the next request
at its second cfg_clk edge, with read data that the core had written 2.5 to
10 ns before. The same happened without a reset for any request that the
host lowered before reg_ack and followed at once with another.

The port now marks such a request dropped and keeps its level raised until
its own acknowledge arrives, lowers it without reg_ack, and takes the next
request only once that acknowledge has fallen (b5b9a11). The review of the
change (MR-17 to MR-21) changed only the documents.

How it ran
----------

- Run trial-b5b9a11: ``make views`` on a fresh clone at b5b9a11 with an
  empty build folder (88 min at eight threads), then ``make signoff`` there
  with the bench of that commit. Every item passed but electrical, which
  failed its six fanout items: two clock buffers of u_ingress.status_clk
  drove 16 loads against a limit of 8::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst
      clkbuf_1_0_0_u_ingress.status_clk/X 16 (at most 8),
      clkbuf_1_1_0_u_ingress.status_clk/X 16 (at most 8)

  The tree builder gave no buffer to the H-tree levels of that net whose
  segments were shorter than its buffer distance, so the level-1 buffers
  drove the 16 level-5 buffers below them. Repair leaves clock nets alone,
  and the ECO rounds only counted the two pins (round 4: "fanout 2 ...
  written for sign-off to judge").
- The ECO rounds now split a clock buffer over its fanout limit into copies
  on its own input net, each driving one group of its loads at the group's
  centre (040e708, 3805180). The first form stopped round 1 with EST-0104
  (inconsistent parasitics state) at the next buffer insertion, so the mode
  is loaded again after a split.
- Run full-f6c9562: the ECO stage, fill, final stage and views again, on a
  copy of trial-b5b9a11's build folder in a clone at 3805180 (only
  eco_repair.tcl differs from b5b9a11 in what the build reads), then ``make
  signoff RECORD=1`` in that checkout at f6c9562, whose later commits change
  only tb/, the bench list in design.json and documents. File dates were set
  back so that make rebuilt nothing else. The stages up to 5_3_fillcell are
  those of trial-b5b9a11: ``3_place.odb`` 966612bc..., ``4_cts.odb``
  5656bfac..., ``5_1_grt.odb`` 1fb0d5a0...; ``6_final.odb`` 5a3c1866...,
  ``6_final.v`` dedd916e....

ECO rounds of run full-f6c9562::

  ECO round 1, extracted: 1 pins over slew, 0 over capacitance, 2 over fanout
  ECO round 1, extracted, func, slow corner: setup -0.096 ns, hold 0.021 ns
  ECO round 1, extracted, func, fast corner: setup 1.706 ns, hold -0.002 ns
  ECO: clkbuf_1_0_0_u_ingress.status_clk drove 16 clock loads (limit 8), now split over 2 buffers
  ECO: clkbuf_1_1_0_u_ingress.status_clk drove 16 clock loads (limit 8), now split over 2 buffers
  ECO round 2, extracted: 0 pins over slew, 1 over capacitance, 0 over fanout
  ECO round 3, extracted: 0 pins over slew, 0 over capacitance, 0 over fanout
  ECO round 3, extracted, func, slow corner: setup 0.420 ns, hold 0.113 ns
  ECO round 3, extracted, func, fast corner: setup 1.634 ns, hold 0.050 ns
  ECO: round 3 extraction shows nothing over

Verdict
-------

::

  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed, 3747 s
          note: density was not checked
  PASS  mutants      2 of 2 items passed   (90%, control 85%)
  PASS  coverage     3 of 3 items passed   (lines 99.5%, branches 98.9%)
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  faults       1 of 1 items passed
  SIGNOFF PASS baldachin_sfb: 30 passed; not applicable: frozen, rebuilt, levels, record

  PASS  checks  check-floorplan     check_floorplan: PASS
  PASS  checks  check-scan          SCAN FLUSH PASS: 8 chains, 8694 scan flops
  PASS  checks  check-reset-x       RESET XCHECK PASS: 28 cycles in reset and 1000 after release, no control output X or Z
  PASS  checks  check-sram-clock    SRAM CLOCK PASS: 12 macros at least 0.350 ns early at the fast corner, least 0.605 ns (u_lq0.u_sram/u_ram)
  PASS  checks  views-compare       Largest difference between model and STA: 0.0032 ns (tolerance 0.0050 ns)
  PASS  signoff check-power-grid    POWER GRID PASS: straps, rails and vias under 70% of the LEF limits and drop under 24 mV per rail, at 1.25 times the workload's power, at the slow and fast corners

The six mutant survivors are those of run full-b3ec120, listed in
doc/verification.rst. Placed cells 49,605 (49,757 before), synthesized
44,482 (44,614), power 137.5 mW at the workload (42.4 mW clock), 168.9 mW
at the fast corner. The LEF abstract has the same md5 as release 2.0's
(ba7bf1c8...).

Before and after
----------------

Release 2.0 (run full-b3ec120) against this run, from ``scripts/compare_runs.py``
on the two sign-off folders:

===========================  ==================  ==================  =======
figure                       full-b3ec120        full-f6c9562        change
===========================  ==================  ==================  =======
func setup, slow             +0.126 ns           +0.420 ns           +0.293
func hold, slow              +0.168 ns           +0.113 ns           -0.055
func setup, typ              +1.348 ns           +1.222 ns           -0.126
func hold, typ               +0.094 ns           +0.081 ns           -0.013
func setup, fast             +1.717 ns           +1.632 ns           -0.084
func hold, fast              +0.041 ns           +0.050 ns           +0.009
shift setup, slow            +18.523 ns          +17.407 ns          -1.116
shift hold, slow             +0.168 ns           +0.113 ns           -0.055
shift setup, typ             +20.544 ns          +19.888 ns          -0.656
shift hold, typ              +0.094 ns           +0.081 ns           -0.012
shift setup, fast            +21.700 ns          +21.304 ns          -0.396
shift hold, fast             +0.041 ns           +0.050 ns           +0.009
port skew                    0.804 ns            0.816 ns            +0.012
clock pin slew               116.3 ps            137.7 ps            +21.3
utilization                  52.44 %             52.37 %             -0.07
power at the workload        137.32 mW           137.51 mW           +0.19
wire on Metal1               0.0 um              0.0 um              +0.0
wire on Metal2               498760.7 um         499427.3 um         +666.6
wire on Metal3               1190025.3 um        1187785.8 um        -2239.5
wire on Metal4               456412.3 um         457469.5 um         +1057.2
wire on Metal5               597031.4 um         592167.1 um         -4864.2
wire on TopMetal1            0.0 um              0.0 um              +0.0
wire on TopMetal2            0.0 um              0.0 um              +0.0
vias                         384961              382221              -2740
IR drop 1.25x, slow VDD      5.01 mV             5.04 mV             +0.03
IR drop 1.25x, slow VSS      4.84 mV             4.82 mV             -0.02
current density 1.25x, slow  64.9% (Metal5 VDD)  65.0% (Metal5 VDD)  +0.1
IR drop 1.25x, fast VDD      6.10 mV             6.14 mV             +0.04
IR drop 1.25x, fast VSS      5.90 mV             5.87 mV             -0.03
current density 1.25x, fast  78.5% (Metal5 VDD)  78.6% (Metal5 VDD)  +0.1
===========================  ==================  ==================  =======

Current density is the worst layer's share of 70% of its LEF limit.

Five func paths with least setup slack at the slow corner, full-b3ec120:

==========  ========  ==============================  ======================================
slack (ns)  group     from                            to
==========  ========  ==============================  ======================================
+0.1263     core_clk  u_ingress.lq_wr_unit$_DFF_PN0_  u_lq3.g_leaf.write_ptr[14]$_DFFE_PN0P_
+0.1698     core_clk  u_ingress.lq_wr_unit$_DFF_PN0_  u_lq0.g_leaf.write_ptr[13]$_DFFE_PN0P_
+0.1804     core_clk  u_ingress.lq_wr_unit$_DFF_PN0_  u_lq0.g_leaf.write_ptr[14]$_DFFE_PN0P_
+0.1806     core_clk  u_ingress.lq_wr_unit$_DFF_PN0_  u_lq0.g_leaf.write_ptr[6]$_DFFE_PN0P_
+0.2150     core_clk  u_ingress.lq_wr_unit$_DFF_PN0_  u_lq0.g_leaf.write_ptr[5]$_DFFE_PN0P_
==========  ========  ==============================  ======================================

Five func paths with least setup slack at the slow corner, full-f6c9562:

==========  ========  ==========================================  ================================
slack (ns)  group     from                                        to
==========  ========  ==========================================  ================================
+0.4196     core_clk  u_ingress.g_slot[0].enable_field$_DFF_PN0_  u_lq1.g_leaf.read_step$_DFF_PN0_
+0.5075     core_clk  sw_i[6]                                     u_ingress.link_i[6]$_DFF_PN0_
+0.5196     core_clk  u_ingress.slot2[1]$_DFF_PN0_                u_ingress.unit2[0]$_DFF_PN0_
+0.5205     core_clk  sw_slot[0]                                  u_ingress.link_slot[0]$_DFF_PN0_
+0.5267     core_clk  sw_i[2]                                     u_ingress.link_i[2]$_DFF_PN0_
==========  ========  ==========================================  ================================

Tests of the mend before and after
----------------------------------

The new runs on release 2.0's register port (rtl/ of f6c9562 with only
sfb_regport.sv taken from c2aad0c, Verilator build of the bench as sign-off
makes it, ``+test=cfg_reset,reg_early_ack`` at that time)::

  BENCH FAIL [43743.4 ns, cycle 5818] early reg_ack: it rose at cfg_clk edge 1
    of the request to 0x13 (edge 0 sees reg_req high), before edge 3
  reg_early_ack: 81 resets under a held write, repeat dropped 72, repeat
    acknowledged 0, not repeated 9, reads acknowledged at edges 1 to 5, 23 early
  reg_early_ack: 64 writes dropped without reset, 64 of them placed in their
    phase bin, reads acknowledged at edges 1 to 5, 32 early
  BENCH FAIL 55 errors

Every one of the 55 errors is an early acknowledge, and no read returned a
wrong word, since at the rated clocks the data was right by its few
nanoseconds. On the same build ``reg_core_reset`` fails once, on its dropped
write now done after the reset (register 0x11 reads 00000000, expected
014d0012). The run was then named reg_drop and later renamed
reg_early_ack. On the mended RTL every run passes (Verdict).

``+test=reg_drop`` was seen to fail on a copy of the bench whose expected
write count is one short (``SCHED_PTR reads 2c, expected 2b``, 36 errors)
and on one whose reg_ack rule reads reg_req inverted (1,150 errors).

Not run
-------

The kit's density deck was not run. The LEF was not compared with release
1.1's. The stages up to detailed route were not built again from an empty
folder at 3805180, since only eco_repair.tcl, which the ECO stage reads,
differs from b5b9a11 in what the build reads. CI (``.ci/run``, empty HOME) on a clean clone at f6c9562 passed 12 of 12 steps in 28 min, beside this run.
