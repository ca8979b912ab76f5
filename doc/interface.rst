Baldachin-SFB interface
=======================

The block has a west switch link, an east formatter port, a south register
port on cfg_clk, and test pins. All outputs come from flops. Port timing is in
:doc:`constraints`.

Ports
-----

=====================  ===  ========  =====================================
port                   dir  clock     function
=====================  ===  ========  =====================================
core_clk               in             133 MHz core clock
cfg_clk                in             25 MHz register clock, asynchronous
core_rst_n             in             core reset, asserted low, asynchronous
cfg_rst_n              in             cfg reset, asserted low, asynchronous
sw_valid               in   core_clk  sample present
sw_slot[2:0]           in   core_clk  slot of the sample
sw_i[11:0]             in   core_clk  in-phase sample, two's complement
sw_q[11:0]             in   core_clk  quadrature sample, two's complement
sw_ready               out  core_clk  block accepts samples
sw_credit_valid        out  core_clk  one credit returned or granted
sw_credit_slot[2:0]    out  core_clk  slot of the credit
fmt_valid              out  core_clk  output sample present
fmt_sof                out  core_clk  first sample of a frame
fmt_i[15:0]            out  core_clk  in-phase output
fmt_q[15:0]            out  core_clk  quadrature output
reg_req                in   cfg_clk   request level
reg_we                 in   cfg_clk   1 for a write
reg_addr[7:0]          in   cfg_clk   word address
reg_wdata[31:0]        in   cfg_clk   write data
reg_ack                out  cfg_clk   acknowledge level
reg_rdata[31:0]        out  cfg_clk   read data, valid while reg_ack is high
test_mode              in             0 in functional operation
test_scan_en           in   core_clk  scan shift enable
test_scan_in[7:0]      in   core_clk  scan chain inputs
test_scan_out[7:0]     out  core_clk  scan chain outputs
=====================  ===  ========  =====================================

Switch link
-----------

The link is sampled on the rising edge of core_clk.

- A sample is taken in a cycle where sw_valid and sw_ready are both high.
  While sw_ready is low, sw_valid is ignored.
- sw_ready is low while the core logic is in reset and while MBIST runs (from
  16 cycles before the first BIST access until the end). While it is low the
  switch must stop sending within 8 cycles and zero its credit pools.
- sw_ready rises in the first cycle after the core reset synchroniser
  releases, and again when MBIST ends.
- The switch sends a sample for slot s only while it holds a credit for s,
  and spends one credit per sample. A sample for a slot that holds no credit
  in the block's own count is dropped and sets ERROR.no_credit.
- A sample that holds a credit but finds its leaf queue full is dropped and
  sets ERROR.leaf_full. It still spends its credit in the block's count and
  takes its place in the slot's unit order, so the next sample of the slot
  goes to the next unit.
- Each cycle with sw_credit_valid high gives the switch one credit for slot
  sw_credit_slot. A credit is either returned (a leaf read freed an entry)
  or granted (a slot was enabled, or sw_ready rose). A returned credit leaves
  within 4 cycles of the leaf read. Credits are sent only while the run bit
  is set, except returns of reads already made.
- A slot is enabled by a SLOT_CFG write that changes its enable bit from 0
  to 1. A write that keeps enable at 1 may change only the gain, and width
  and base are changed only while the slot is disabled.
- Enabling slot s of width w grants it 127·w + 1 credits, sent in cycles
  with no returned credit (:doc:`architecture`, Credits, gives the reason for
  the w - 1 short of 128·w). So does sw_ready rising for every enabled slot.
- A sample for a disabled slot that still holds credits is written to the
  slot's units as before, and they then drain.
- The switch must zero a stopped slot's pool before software changes that
  slot's units, enables it again, or enables any slot on its units.

Formatter port
--------------

fmt_valid is low while the run bit is 0. Once the run bit is set it rises
after a fixed latency and then stays high, one sample per cycle, until the
run bit is cleared. The first sample is output index 0 (see
:doc:`architecture`, Timebase), and each later sample the next index.
fmt_sof is high on the samples whose index is a multiple of FRAME_LEN, and
low while fmt_valid is low. The formatter has no back-pressure.

Register port
-------------

The port uses a four-phase handshake on cfg_clk:

1. The host drives reg_addr, reg_we and reg_wdata, then raises reg_req, and
   holds all four until reg_ack is high.
2. The block performs the access on core_clk and raises reg_ack. For a read,
   reg_rdata is valid while reg_ack is high.
3. The host lowers reg_req. The block then lowers reg_ack, and the host may
   start the next access once reg_ack is low.

A write takes effect in the core in one cycle. Unused addresses read 0 and
ignore writes.

The block takes a request at the first cfg_clk edge that sees reg_req high
while the port is idle, that is, with reg_ack low and the core's acknowledge
of the last request taken fallen again. reg_ack rises at the third cfg_clk
edge after the edge that takes the request or later, and only at an edge that
sees reg_req high. Each acknowledge belongs to the access that its request
asked for, done by the core and acknowledged back through the synchroniser,
so reg_rdata has been steady in the core for at least two cfg_clk cycles
when it is taken. A request whose reg_req is seen low before reg_ack rises
is dropped (see Resets).

Registers
---------

=======  ==============  ======  ============================================
address  name            access  fields
=======  ==============  ======  ============================================
0x00     CTRL            RW      [0] run; [1] swap request, write 1 to request,
                                 reads 1, and SCHED_DATA is refused, until at
                                 most 2 cycles after the swap takes effect;
                                 [2] MBIST start, write 1 to start, reads 1
                                 while MBIST is busy
0x01     STATUS          RO      [0] active table (0 a, 1 b); [1] MBIST done;
                                 [2] MBIST pass; [3] sw_ready. Done and pass,
                                 and MBIST_FAIL, clear when MBIST starts
0x02     ERROR           W1C     [0] sched_refused; [1] ctrl_refused;
                                 [2] no_credit; [3] leaf_full
0x03     FRAME           RW      [4:0] rounds; FRAME_LEN = 8·(rounds+1)
0x04     DRAINED         RO      [7:0] one bit per unit
0x05     MBIST_FAIL      RO      [11:0] one bit per macro, in the order u_lq0,
                                 u_lq1, u_lq2, u_lq3, u_l2q, u_l3q, u_sch1a,
                                 u_sch1b, u_sch2a, u_sch2b, u_sch3a, u_sch3b
0x06     SCHED_PTR       RW      [7:0] entry; [9:8] level (1 to 3). A
                                 SCHED_DATA write while the level is 0 writes
                                 no table and still increments the entry
0x07     SCHED_DATA      WO      [15:0] schedule word (reads 0)
0x08     ROUND           RO      [15:0] round count since the run bit was set;
                                 holds its value while the run bit is 0
0x09     CLIP            W1C     [7:0] clip of slot s; [10:8] clip of level
                                 1 to 3
0x10+s   SLOT_CFG[s]     RW      [0] enable; [2:1] log2 of width; [5:3] base
                                 unit; [26:16] gain (64 is unity). A write
                                 that changes enable from 0 to 1 enables the
                                 slot. A write that keeps enable at 1 may
                                 change only the gain, and width and base are
                                 changed only while the slot is disabled
0x18+s   SLOT_UNDERFLOW  RO      [15:0] underflow rounds of slot s, saturating
0x20+s   SLOT_START[s]   RO      [15:0] round in which slot s started;
                                 [16] started
=======  ==============  ======  ============================================

All writable fields reset to 0 on core reset. A SCHED_DATA write stores the
word at the entry of SCHED_PTR in the shadow table of the level it names, and
then increments the entry (wrapping at 255).

CLIP records full-scale words (0x7FFF or 0x8000 in I or Q). Bit s is set when
a word of slot s that is written to a leaf queue holds full scale. Bit 7+L is
set when the combiner of level L writes such a word to the next queue, or at
level 3 to the east port, and this includes forwarded words. A dropped sample
is never written and sets nothing, and a cycle in which a combiner writes
nothing sets nothing. A bit can be read at most 8 core_clk cycles after the
write that set it. Writing 1 clears a bit, a read has no side effect and bits
31:11 read 0. Core reset clears CLIP and cfg reset does not.

Requests that meet
------------------

======================================  =====================================
case                                    outcome
======================================  =====================================
SCHED_DATA write while a swap is        refused, ERROR.sched_refused set,
pending or MBIST is busy                table and SCHED_PTR unchanged
SCHED_DATA write of a level-2 word      refused, ERROR.sched_refused set,
with a lag of 32 to 63                  table and SCHED_PTR unchanged
swap request while run is 0             takes effect in the next cycle, or
                                        after the round that level 1 is
                                        finishing, if the run bit was
                                        cleared during it
swap request while run is 1             takes effect at the next cycle with
                                        t mod FRAME_LEN = 0
MBIST start while run is 1 or MBIST     refused, ERROR.ctrl_refused set
is busy
run set while MBIST is busy             run stays 0, ERROR.ctrl_refused set
CTRL write that clears run and starts   run cleared; MBIST refused,
MBIST while run is 1                    ERROR.ctrl_refused set
CTRL write that sets run and requests   the swap takes effect at t = 0, so
a swap while run is 0                   round 0 is read from the new table
CTRL write that sets run and MBIST      run set; MBIST refused,
start together while run is 0           ERROR.ctrl_refused set
FRAME write while run is 1              refused, ERROR.ctrl_refused set
SLOT_CFG write that keeps enable at 1   refused, ERROR.ctrl_refused set,
and changes width or base               SLOT_CFG unchanged
SLOT_CFG write that enables a slot      refused unless every unit of the
                                        new range is drained and in no
                                        other enabled slot's range, and
                                        every unit the slot still owns is
                                        drained; ERROR.ctrl_refused set,
                                        SLOT_CFG unchanged
SLOT_CFG write that disables a slot or  takes effect at once; each unit's
changes only its gain                   owner follows only once the unit is
                                        drained
sample without a credit                 dropped, ERROR.no_credit set
sample for a full leaf queue            dropped, ERROR.leaf_full set
sample while sw_ready is low            ignored
leaf read and ingress write on one      both done (two ports); the read
macro in one cycle                      decision uses the round snapshot
returned credit and grant in one cycle  the returned credit goes first
CLIP bit set in the cycle of a write    the bit stays set
of 1 to it
CLIP bit set in the cycle of a read     the order is free, and the bit
                                        stays set
======================================  =====================================

Resets
------

Each domain can be reset alone.

- While core logic is in reset, sw_ready, sw_credit_valid, fmt_valid and
  reg_ack are low and a register request waits without an acknowledge. Core reset clears
  the register file, the run bit, credit counts, leaf pointers, filter state
  and the table select, and leaves every unit drained. Schedule contents are
  invalid after it.
- The credit output flops reset synchronously, so they change only on a
  core_clk edge.
- While cfg logic is in reset, reg_ack is low and requests are ignored.
- The held address, write data and read data of the crossing have no reset.

=======================================  ====================================
interrupted access                       outcome
=======================================  ====================================
core reset before the core saw the       the access is done once after the
request                                  core leaves reset, on the reset
                                         register file
core reset after a write was done,       the write is lost with the reset,
before reg_ack                           then done again after reset on the
                                         reset register file and
                                         acknowledged
core reset after a read was done,        the read is done again after reset
before reg_ack                           and returns the reset value
core reset while reg_ack is high         reg_ack falls with the reset; if
                                         reg_req is still high at a cfg_clk
                                         edge after that, the access is done
                                         again after reset on the reset
                                         register file, and acknowledged
                                         unless reg_req is lowered first
reg_req lowered after the request was    the request is dropped: no
taken, before reg_ack                    acknowledge, and the access is still
                                         done once (after the core leaves
                                         reset, if it is in reset); the next
                                         request is taken only after the
                                         core's acknowledge of the dropped
                                         one has come back and fallen
reg_req lowered before the request was   nothing is done
taken
cfg reset after the core saw the         the core finishes the access with
request                                  the held address and data; no
                                         acknowledge reaches the host. If
                                         reg_req is still high when the cfg
                                         logic leaves reset, the request is
                                         taken again, done again and
                                         acknowledged
cfg reset before the core saw the        the access is not done, unless
request                                  reg_req is still high when the cfg
                                         logic leaves reset: it is then
                                         taken, done once and acknowledged
request raised in the first cycle        accepted once the logic leaves reset
after either reset ends
=======================================  ====================================

Test pins
---------

In functional operation test_mode and test_scan_en are 0. With test_mode = 1
the cfg_clk domain runs on core_clk and both reset synchronisers pass the
reset pins straight through. Scan chains are stitched in the layout, eight
chains from test_scan_in[k] to test_scan_out[k]; the RTL drives
test_scan_out to 0.

Register accesses also work in test mode. Since the reset pins then bypass
the synchronisers, cfg_rst_n must stay low for at least 8 core_clk cycles
in test mode, so that the acknowledge of an access that the reset
interrupted has fallen before the next request can be taken.
