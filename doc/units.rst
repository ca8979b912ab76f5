Units and their interfaces
==========================

Every module is in ``rtl/``, one module a file, named as the module. All
logic is on the rising edge of its clock, with an active-low asynchronous
reset from the domain's ``sfb_reset_sync``. Vectors that carry one field per
slot, unit or macro are flattened, lowest index in the lowest bits (slot s's
gain is ``slot_gain[11*s +: 11]``).

Hierarchy
---------

==================================  ========================================
instance in ``baldachin_sfb``       module
==================================  ========================================
u_core_rst, u_cfg_rst               sfb_reset_sync
u_cfg_clk_mux                       sfb_clock_mux
u_regport                           sfb_regport
u_sequencer                         sfb_sequencer
u_ingress                           sfb_ingress
u_lq0 .. u_lq3, u_l2q, u_l3q        sfb_level_queue (holds sfb_sram_2p
                                    u_sram, which holds the macro u_ram)
u_sch1a, u_sch1b, u_sch2a,          sfb_sram_1p (holds the macro u_ram)
u_sch2b, u_sch3a, u_sch3b
u_engine1 .. u_engine3              sfb_hb_engine
u_combiner1 .. u_combiner3          sfb_combiner
u_mbist                             sfb_mbist
==================================  ========================================

The macros are therefore ``u_lq0.u_sram.u_ram`` and so on for the queues, and
``u_sch1a.u_ram`` and so on for the schedules. Each SRAM wrapper holds its
own ``sfb_mbist_collar`` as ``u_collar``.

Level pipeline
--------------

The sequencer and the queues give each level one child sample per cycle
while running. The engine and combiner of a level take it from there.

``sfb_hb_engine #(LEVEL)`` and ``sfb_combiner #(LEVEL)``, with
CHILDREN = 8 >> (LEVEL-1):

==================  ===  ======================================================
engine port         dir  meaning
==================  ===  ======================================================
clk, rst_n          in   core clock and reset
test_scan_en        in   clock gate test enable
in_valid            in   a child sample is presented (every running cycle)
in_first            in   first cycle of a pair
in_child[2:0]       in   child index
in_forward          in   forward mode for this pair
in_index[7:0]       in   low bits of the pair's base index J
in_data[31:0]       in   sample {I, Q}; zero for a zero sample
eng_valid           out  engine result present
eng_first           out  in_first, delayed
eng_child[2:0]      out  in_child, delayed
eng_forward         out  in_forward, delayed
eng_index[7:0]      out  in_index, delayed
eng_even_i, _q      out  Ye on each rail, 38-bit signed, 17 fraction bits
eng_odd_i, _q       out  Yo on each rail, same format
eng_sample[31:0]    out  in_data, delayed (forward mode)
==================  ===  ======================================================

==================  ===  ======================================================
combiner port       dir  meaning
==================  ===  ======================================================
clk, rst_n          in   core clock and reset
test_scan_en        in   clock gate test enable
eng_*               in   from the engine
wr_valid            out  one node output this cycle
wr_node[1:0]        out  node index (the child index divided by two)
wr_index[7:0]       out  low bits of the node output index m = 2J + p
wr_data[31:0]       out  node output {I, Q}
==================  ===  ======================================================

The combiner writes output 2J, then 2J+1 in the next cycle. From in_valid of
a pair's second sample to wr_valid of its second output is at most 12 cycles.

SRAM wrappers and BIST
----------------------

``sfb_sram_2p`` wraps RM_IHPSG13_2P_256x32_c2_bm_bist as ``u_ram``:

====================  ===  ===================================================
port                  dir  meaning
====================  ===  ===================================================
clk, rst_n            in   core clock (CLK and BIST_CLK of both ports), reset
a_en, a_we            in   port A access, write
a_addr[7:0]           in
a_wdata[31:0]         in
a_rdata[31:0]         out  A_DOUT, valid after the clock edge of the read
b_en, b_we, b_addr,   in   port B, as port A
b_wdata
b_rdata[31:0]         out  B_DOUT
bist_en               in   BIST mode, from sfb_mbist
bist_valid            in   one BIST operation this cycle
bist_write            in   1 write, 0 read
bist_addr[7:0]        in
bist_value            in   data word is all ones (1) or all zeros (0)
bist_clear            in   clears the fail flag
bist_fail             out  sticky compare failure
====================  ===  ===================================================

``sfb_sram_1p`` wraps RM_IHPSG13_1P_256x16_c2_bm_bist the same way with one
port (en, we, addr, wdata[15:0], rdata[15:0]).

The wrappers tie A_DLY and B_DLY to 1 and the bit masks to all ones, and
hold MEN and BIST_MEN low in the cycle before and after each BIST_EN edge.
bist_en is registered in the wrapper before it reaches BIST_EN, so the pin
follows it by two cycles and no enable pin has the controller's flop in its
cone.
The collar registers the command next to the macro, writes through port A
and reads through port B of a two-port macro, and compares the read data in
a flop.

``sfb_mbist``: start (a pulse, already checked by the register file), busy,
done, pass, fail[11:0], bist_fail[11:0] (the collars' flags, in MBIST_FAIL
order), hold_ready
(sw_ready low), clear_early (a one-cycle pulse in the cycle before the end,
which ingress, the sequencer and each leaf queue register locally, so the
clear itself comes at the end), and the command
bus bist_en, bist_valid, bist_write, bist_addr, bist_value, bist_clear to all
twelve wrappers.

Register file
-------------

``sfb_regport`` holds the cfg_clk side of the port, the crossing, and the
core-side register file of :doc:`interface`. The enable, width and base of
each SLOT_CFG are held in ingress, beside the logic that decodes them, and
are written there by the register file's strobe in the same cycle. A read
selects within its page in the access cycle and between pages in the next,
so reg_ack follows a read or a write one core_clk cycle later than the
access itself.

The crossing is a four-phase handshake between a request level on cfg_clk
and an acknowledge level on core_clk, each taken through a two-flop
synchroniser:

- cfg_clk side: a request is loaded when reg_req is high, the request level,
  reg_ack and the synchronised acknowledge are low. Address, write enable and
  data are held from that edge. When the acknowledge arrives at an edge that
  sees reg_req high, reg_ack rises with the read data, and the request level
  falls.
- A request whose reg_req is seen low before that is marked dropped and keeps
  its request level until its own acknowledge arrives. The level then falls
  without reg_ack, and the next request waits until the acknowledge has
  fallen.
- core_clk side: the rising edge of the synchronised request copies the held
  words, starts the access, and raises the acknowledge level three cycles
  later. The acknowledge level falls once the synchronised request is low.
- The request level and the dropped mark are reset by the cfg reset alone.
  reg_ack and the acknowledge synchroniser are reset by either reset, through
  a reset synchroniser on cfg_clk, so an access that a core reset undid is
  done again and only its new acknowledge is seen.

======================  ===  ================================================
port                    dir  meaning
======================  ===  ================================================
cfg_clk, cfg_rst_n      in   cfg domain (after the clock mux and reset sync)
core_clk, core_rst_n    in   core domain
ack_rst_n               in   either reset pin, released on cfg_clk; resets
                             reg_ack and its synchroniser
test_scan_en            in   clock gate test enable
reg_*                   in   the register port pins; reg_ack, reg_rdata out
run                     out  CTRL.run
frame_rounds[4:0]       out  FRAME.rounds
slot_write[7:0]         out  write strobe of SLOT_CFG[s], only for a write
                             that is not refused
slot_fields[5:0]        out  write data [5:0] with the strobe
slot_gain[87:0]         out  gain, 11 bits a slot
swap_req                out  one-cycle pulse
mbist_start             out  one-cycle pulse, only while run is 0 and
                             MBIST is idle
sched_wr                out  one-cycle pulse, only while no swap is pending
                             and MBIST is idle, and not for a level-2 word
                             with a lag above 31
sched_level[1:0]        out  1 to 3
sched_entry[7:0]        out
sched_data[15:0]        out
swap_pending            in   from the sequencer
active_table            in   from the sequencer
mbist_busy, _done,      in   from sfb_mbist
_pass, _fail[11:0]
sw_ready                in   from ingress
slot_enable[7:0]        in   SLOT_CFG[s].enable, held in ingress
slot_width[15:0]        in   log2 of width, 2 bits a slot, held in ingress
slot_base[23:0]         in   base unit, 3 bits a slot, held in ingress
drained[7:0]            in   from ingress
unit_covered[7:0]       in   unit in an enabled slot's range, from ingress
slot_owns_busy[7:0]     in   slot owns a unit that is not drained, from
                             ingress
round[15:0]             in   from the sequencer
underflow[127:0]        in   16 bits a slot, from ingress
started[7:0]            in   from ingress
start_round[127:0]      in   16 bits a slot, from ingress
err_no_credit           in   one-cycle pulse from ingress
err_leaf_full           in   one-cycle pulse from ingress
======================  ===  ================================================

Small wrappers
--------------

- ``sfb_sync #(WIDTH)``: clk, rst_n, d, q; two flops a bit.
- ``sfb_reset_sync``: clk, rst_pin_n, test_mode, rst_n. Two flops cleared by
  the pin and fed with 1; in test_mode the pin passes straight through.
- ``sfb_clock_gate``: clk, enable, test_enable, gclk; an sg13g2_slgcp_1
  (GATE = enable, SCE = test_enable).
- ``sfb_clock_mux``: clk0, clk1, select, clk; an sg13g2_mux2_1
  (A0 = clk0, A1 = clk1, S = select). The cfg_clk domain takes cfg_clk as
  clk0 and core_clk as clk1, with test_mode as select.
