First mutant draw
=================

The sign-off's mutant check needs every bench run to pass with no mutant on.
Three runs are open (signoff/pending), so ``make function`` stops the check
there and lists it open. To see where the bench stands, the check was run
once on a scratch configuration whose bench left out the failing +test=credit
run (the other runs passed then), on the RTL of commit fe22545 with
HB_TAPS = 11. It is not a sign-off result.

==============  ==========  =====  ======
draw            caught      bar    result
==============  ==========  =====  ======
all modules     21 of 30    85%    70%
control logic   18 of 20    70%    90%
==============  ==========  =====  ======

One more mutant of the 30 was proved equivalent and replaced. The survivors
and what would catch them:

- ``sfb_ingress`` slot coverage, membership and owner terms (four mutants):
  slots on units 4 to 7 with widths 2 and 4, slot numbers that differ from
  their base unit, and an owner on unit 7. The runs use few such
  configurations.
- ``sfb_reset_sync`` bypass and ``sfb_clock_mux`` input in test mode (two):
  no run then drove test_mode. The quiet run has since gained a test-mode
  part, which is one of the three open runs.
- ``sfb_mbist_collar`` BIST address bit 6 inverted on u_l2q: March C- passes
  with any one-to-one address map, so no MBIST result shows it.
- ``sfb_sram_2p`` port-B MEN stuck at 1 on u_l3q: the macro does nothing
  without REN or WEN, so only power shows it.
- ``sfb_combiner`` bit 0 of a 38-bit sum stuck at 0 on level 2: it changes
  the output only through a carry into bit 17.

The control draw's two survivors are the SRAM wrapper's BIST enable term and
the MBIST controller's wait flag. The three runs must pass before the draw
can be judged in CI; the ownership cases are the next bench work.
