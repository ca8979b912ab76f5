Bench, gate-level, coverage and mutants at 57caa38
==================================================

Runs function-4c045a4 and function-57caa38 are ``signoff run --only
lock,design,bench,coverage,mutants,gatesim,crossings,faults`` at those
commits, on the frozen RTL and on the synthesized and final netlists of run
full-aab7ca4. The first has the corrected bench, the second adds three checks
for mutant survivors.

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

==========  =================  =================  ======================================
check       function-4c045a4   function-57caa38   figure (57caa38)
==========  =================  =================  ======================================
bench       PASS               PASS               11 of 11 runs, samples_per_cycle 1.000
gatesim     PASS               PASS               22 of 22, MBIST included
coverage    PASS               PASS               99.5% of lines, 98.9% of branches
crossings   PASS               PASS               8 of 8
faults      PASS               PASS               stuck bit fails +test=mbist
mutants     OPEN, 80%          PASS               90% (27 of 30), control 80%
==========  =================  =================  ======================================

Gate-level runs cover every bench run on the synthesized and the final
netlist, from three random starts and from all ones. Coverage is 1,101 of
1,107 lines and 349 of 353 branches. The mutant bars are 85% of 30 and 70%
of 20 (control).

At 57caa38 the bench also enables every slot before a core reset and reads
every register's reset value after it (kills slot 7's enable flop without
reset), requests a swap just before the run bit is cleared and checks that it
took effect at once (kills the swap held back while run is 0), and keeps the
switch sending as MBIST lowers sw_ready, where a sample with a credit must
not set ERROR.no_credit (kills the grant restart's hold_ready term). Each was
seen to kill its mutant on a scratch copy of the RTL.

Survivors at 57caa38: one bit of the unit cover decode, one collar address
flop and the clock mux input in test mode (all draw); a sample count bit, a
collar's BIST allow and two in the MBIST controller (control draw). The MBIST
check depends on the switch model still sending in the last cycle before
sw_ready falls, which the bench does not confirm directly. The uncovered lines are the ends of the owed
credit priority in ingress and a collar's mismatch branch.
