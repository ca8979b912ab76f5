Bench, gate-level, coverage and mutants at 4c045a4
==================================================

Run function-4c045a4 is ``signoff run --only
lock,design,bench,coverage,mutants,gatesim,crossings,faults`` at 4c045a4 with
``-j 6``, on the frozen RTL and on the synthesized and final netlists of run
full-aab7ca4.

The two bench runs that had failed since e73c689 were both faults of the
bench, found by tracing scratch copies of the bench and RTL:

- ``+test=credit``: the step that fills unit 0 with the run bit clear left
  the switch model with no samples to send (``send_left`` was 0 from an
  earlier stop), so the unit stayed empty and DRAINED correctly read 1. The
  bench now sends the 128 credits the switch holds and checks that they were
  all spent.
- ``+test=core_reset``: the switch model's map of link cycles survived the
  core reset, so after the reload slot 0 kept the two cycles of its old
  two-unit width and built a backlog that a 28-round pause never emptied.
  Core reset now frees every link cycle, and a slot keeps its cycles only at
  the width they were placed for.

Tracing the credit case showed the specification silent on whether a sample
dropped at a full leaf spends its credit. The RTL spends it, and it must, or
the block's count would drift above the switch's. doc/interface.rst now says
so, and the credit run checks it (seen to fail on a scratch RTL that does not
spend the credit).

=============  ======  ============================================================
check          result  figure
=============  ======  ============================================================
bench          PASS    11 of 11 runs, samples_per_cycle 1.000
gatesim        PASS    22 of 22: every run on the synthesized and the final netlist,
                       from three random starts and from all ones, MBIST included
coverage       PASS    99.5% of lines (1,101 of 1,107), 98.9% of branches (349 of
                       353)
crossings      PASS    8 of 8, with the scan output entry added after full-aab7ca4
faults         PASS    the MBIST stuck-bit fault fails +test=mbist
mutants        OPEN    all 80% (24 of 30, bar 85%), control 80% (16 of 20, bar 70%)
=============  ======  ============================================================

Survivors: slot 7's enable flop without reset, the sequencer's swap with the
run bit at 0, the grant restart's hold_ready term, one bit of the unit cover
decode, one collar address flop, the clock mux input in test mode, a sample
count bit, a collar's BIST allow, and two in the MBIST controller (the last
four are control mutants). The uncovered lines are the ends of the owed
credit priority in ingress and a collar's mismatch branch.
