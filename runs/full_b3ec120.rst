Run full-b3ec120
================

The first layout of the RTL with the CLIP register and the mends of five
faults found at the ports (doc/design_review.rst, MR-1 to MR-16). The RTL,
flow and constraints are those of df349f8 and later commits change only
the bench, documents and records.

How it ran
----------

- Run trial-df349f8: ``make views`` on a clone at df349f8, then ``make
  signoff`` there with the bench of that commit, which still expected
  grants of 128·w. Build 75 min at eight threads, sign-off 33 min (DRC
  30 min of it).
- Run full-b3ec120: ``make views`` on a fresh clone at 36cac6e with an empty build
  folder (18:13 to 19:23), then, in the same checkout moved to b3ec120,
  ``make signoff RECORD=1`` (20:35 to 21:35, 59 min with a CI trial beside it for 22 min; DRC 48 min of it). The commits between change only
  tb/, the bench's list of runs in design.json and documents, so make
  rebuilt nothing; design.json's date was set back to keep its list of RTL
  files, which did not change, from rerunning synthesis.
- The two builds gave the same md5 for ``3_place.odb`` (19ce9b99...),
  ``4_cts.odb`` (ed9a804d...), ``5_1_grt.odb`` (6976d93e...),
  ``5_route.odb`` and ``6_final.odb`` (756fbb63...) and ``6_final.v``
  (06d6759c...).

Verdict
-------

::

  PASS  drc          3 of 3 items passed, 2892 s
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 2631 s   (90%, control 85%)
  PASS  coverage     3 of 3 items passed           (lines 99.5%, branches 98.9%)
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS baldachin_sfb: 30 passed; not applicable: frozen, rebuilt, levels, record

  PASS  checks  check-floorplan     check_floorplan: PASS
  PASS  checks  check-scan          SCAN FLUSH PASS: 8 chains, 8693 scan flops
  PASS  checks  check-reset-x       RESET XCHECK PASS: 28 cycles in reset and 1000 after release, no control output X or Z
  PASS  checks  check-sram-clock    SRAM CLOCK PASS: 12 macros at least 0.350 ns early at the fast corner, least 0.591 ns (u_lq0.u_sram/u_ram)
  PASS  checks  views-compare       Largest difference between model and STA: 0.0037 ns (tolerance 0.0050 ns)
  PASS  signoff check-power-grid    POWER GRID PASS: straps, rails and vias under 70% of the LEF limits and drop under 24 mV per rail, at 1.25 times the workload's power, at the slow and fast corners

Mutant survivors: the MBIST collar's address bit 6 of u_l2q, the cfg clock
mux input, bit 2 of ingress's unit cover, ingress's sample count bit 12,
u_lq0's BIST allow and the MBIST wait condition. Each stays listed in
doc/verification.rst as a test still to write.

Trial-df349f8 passed every physical check of sign-off (26 passed) and
failed bench, coverage, mutants and gatesim on the old grant expectations,
and record, because runs/signoff.csv still held release 1.1's figures
(setup 0.126 against 0.454 ns).

Figures
-------

==========================================  ===================================
figure                                      full-b3ec120
==========================================  ===================================
func setup slow / typ / fast                +0.126 / +1.348 / +1.717 ns
func hold slow / typ / fast                 +0.168 / +0.094 / +0.041 ns
shift setup slow                            +18.523 ns
shift hold slow / typ / fast                +0.168 / +0.094 / +0.041 ns
port skew (worst)                           0.804 ns (limit 1.2)
clock pin slew (typ)                        116.3 ps
DRC, LVS                                    0 violations, 11 of 11
IR drop (sign-off, typ, linked pins)        3.89 mV
IR drop at 1.25 x peak (own)                6.10 mV fast, 5.01 mV slow
Metal1 rail, of the 70% bar (own, fast)     42.6% VDD, 39.2% VSS
Metal5 / TopVia1, of the bar (own, fast)    78.5% / 19.0%
power at the workload (typ)                 137.3 mW (42.0 clock)
power at the fast corner                    168.7 mW, 127.8 mA
placed cells, cell area                     49,757, 0.990 mm²
utilisation (own check)                     52.4%
SRAM clock early, slow / fast               1.365 / 0.591 ns
scan                                        8 chains, 8,693 flops
Liberty against the block                   3.7 ps largest difference
==========================================  ===================================

Against release 1.1 (run full-1e5e382): func setup at slow +0.454 to
+0.126 ns, hold at fast +0.039 to +0.041 ns, port skew 0.858 to 0.804 ns,
clock pin slew 110.5 to 116.3 ps, IR drop at fast 6.03 to 6.10 mV, Metal5
78.8 to 78.5% of the bar, power 138.9 to 137.3 mW, placed cells 49,355 to
49,757.

The five worst func setup paths at slow all start at
``u_ingress.lq_wr_unit`` and end at the write pointers of the leaf queues::

  0.1263 u_ingress.lq_wr_unit -> u_lq3.g_leaf.write_ptr[14]
  0.1698 u_ingress.lq_wr_unit -> u_lq0.g_leaf.write_ptr[13]
  0.1804 u_ingress.lq_wr_unit -> u_lq0.g_leaf.write_ptr[14]
  0.1806 u_ingress.lq_wr_unit -> u_lq0.g_leaf.write_ptr[6]
  0.2150 u_ingress.lq_wr_unit -> u_lq0.g_leaf.write_ptr[5]

That flop was there in release 1.1; the mends add no logic to it.

Tests of the mends before and after
-----------------------------------

The new runs on the RTL before the mends (the same tree with only CLIP),
``make bench`` at d542afb with rtl/ replaced, first lines of each::

  reg_core_reset: write of 0354003c with the reset 120.5 ns after reg_req:
    register 0x17 reads 00000000, expected 0354003c; reg_ack rose while
    core_rst_n is low
  lag_limit: level-2 word with lag 32: ERROR reads 00000000, expected
    00000001; SCHED_PTR after a refused lag of 32 reads 00000206
  reenable: slot 4 enabled on unit 7 before it drained: ERROR reads
    00000000, expected 00000002
  wide_credit: width 4, after draining: slot 0 holds 512 credits, expected
    509
  stop_swap: after a stop with a swap pending: 25142 outputs differ from
    the model for every count of reads before the restart

On the final RTL every run passes (Verdict). wide_credit fails before the
mends only on the grant count: with this bench's switch the credit of the
first read reaches a full unit only after that unit was read, so the drop
of the reported fault was not reproduced.

Not run
-------

The LEF abstract was not compared with release 1.1's (those views are not
on this machine). The kit's density deck was not run. A CI trial on a clean clone at b3ec120 (``.ci/run``, empty
HOME, 22 min) passed 11 of 12 steps and failed check-own-selftest, because
the reset check's bad case no longer found reg_ack's reset; d8fcbd9 fixed
it and the self-test then passed on that clone. The whole of CI was not run
again after d8fcbd9.
