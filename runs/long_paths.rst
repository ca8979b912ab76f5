Long paths cut in the RTL
=========================

The first placements missed the slow corner by 7.6 to 8.5 ns before timing
repair. The worst paths were logic depth written into the RTL, not missing
buffers:

- ``u_engine1.take_select`` to ``u_engine1.pre_sum``, 14.7 ns at 15 taps: the
  one-hot child select fanned out over the whole 8-child state, and the
  17-bit pre-add followed in the same stage.
- ``u_combiner1.carry_q`` to ``wr_data``, 9.3 ns: the flow's ABC area script
  maps every adder to a ripple chain (about 0.1 ns a bit), and round and
  saturate sat behind a 39-bit carry.
- ``u_ingress.slot2`` to ``u_lq3.g_leaf.write_ptr``, 12.9 ns: slot decode,
  unit select and pointer update in one cycle across the die.

The fix (commit 7d33452): the child state is read into a window register of
its own and the pre-add follows in the next stage; the constant multiplies
are one carry-save tree over all coefficient digits and one 38-bit add; the
combiner forms both outputs of a pair while the second child is presented,
adds the low half for both sign cases and lets the sign pick the carry; the
ingress decodes the leaf unit a stage earlier and the leaf write request
leaves from flops. No latency limit of the specification changed, and every
bench run gave the same log before and after.

Run place-long-paths used the same flow and the first outline (2,030 by
1,355 um), at HB_TAPS = 11, make place and make place-report with
NUM_CORES = 4, before timing repair:

==========================  ==============  ==============
figure                      before          after
==========================  ==============  ==============
worst setup slack, slow     -7.586 ns       -1.061 ns
total negative slack        -877.5 ns       -57.3 ns
placed cells                45,424          42,086
flops                       8,942           8,527
cell area                   0.886 mm2       0.830 mm2
==========================  ==============  ==============

What remains starts at high-fanout flops in other units and is mostly wire
and buffer delay: ``u_mbist.clear_queues`` (about 500 loads, to the leaf
pointers, -1.06 ns), ``u_regport.read_hold`` (-1.01 ns), ``u_regport.run``
(-0.42 ns) and sequencer outputs (-0.87 ns). A scratch session with
repair_design and repair_timing on that database reached -0.29 ns; that is
not a flow result. Registered copies of those signals near their loads are
the next RTL change. Equivalence of old and new engine, combiner and ingress
was checked by simulation only (200,000 to 588,000 cycles each, no
mismatch), not by proof.
