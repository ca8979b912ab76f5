RTL margin before freeze, commit 97ad3e6
=========================================

The clock-tree stage of run full-b1679b6 (RTL of a0f2ade) left 37 endpoints
under zero before repair, worst -0.637 ns, and many more within 0.25 ns after
it. The worst groups were the register read mux (``u_regport.read_hold``,
nand4 and a221oi gates at 1.5 ns slew behind the address copy's fan-out),
ingress's occupancy, grant and offer logic behind the slot configuration
flops in the south band (6 ns of logic from ``u_regport.g_slot[*].enable_field``),
the sequencer's schedule address and round counter, and the BIST enable
across the die to every macro's MEN and BIST_MEN.

Commit 97ad3e6 changes the RTL without changing what is seen at the ports,
apart from one more core_clk cycle before reg_ack:

- The register read is two stages, page and field selection registered
  first.
- Enable, width and base of SLOT_CFG are held in ingress beside the logic
  that decodes them. The occupancy count forms both next values ahead of the
  late read decision, and the round-robin grant keeps one-hot masks.
- The sequencer registers its frame-start and phase compares.
- The BIST enable and the queue clear are registered beside each macro and
  in each region, one cycle ahead.

==========================================  ===========  ============
run place-b-rtl, flow of a0f2ade             a0f2ade      97ad3e6
==========================================  ===========  ============
synthesized cells                           42,309       42,632
endpoints under zero before CTS repair      37           25
worst before CTS repair (ns)                -0.637       -0.801
worst after CTS repair, slow (ns)           -0.010       +0.082
endpoints to repair at global route         37           0
==========================================  ===========  ============

The bench gave the same result on both (13 of 15 items, the two open runs
failing at the same cycles). The worst path after the change runs from the
slot enable flops in ingress to ``slot_filled`` and ``occupancy`` (0.08 ns
after CTS repair). RTL freeze follows this commit.
