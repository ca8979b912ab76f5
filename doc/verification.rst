Verification
============

The block is verified at its ports by one self-checking testbench,
``sfb_tb`` (``tb/sfb_tb.sv``), with its reference model and schedule builder in
``tb/sfb_tb_pkg.sv``. The bench was written from :doc:`architecture` and
:doc:`interface` alone and never looks inside the design. It runs under
Verilator from the project's root, once for each run in the table below, and
a run passes when its last line is ``BENCH PASS``.

Bench
-----

The bench drives the block the way the switch, the formatter and the host
would, and checks every output in every cycle where the specification defines
it.

- The register driver is a host on cfg_clk (40 ns) with the four-phase
  handshake of :doc:`interface`. A monitor checks that reg_ack rises only for
  a request, falls only after it or with a core reset, and that reg_rdata
  holds while reg_ack is high.
- The switch model keeps a credit pool for each slot and sends a sample only
  with a credit and while sw_ready is high. Each slot is offered in as many
  cycles of a round as it has units, at fixed positions, so every queue runs
  at its full rate and the link carries one sample a cycle. The switch waits
  until its initial grants have arrived before it sends, which keeps slots
  from starting on a single sample. It stops a slot only at a whole round of
  that slot and zeroes every pool while sw_ready is low. A slot keeps its link
  cycles only while it sends at the width they were placed for, and core reset
  frees them all, so a slot configured anew is offered once a round per unit.
- The schedule loader writes every entry of the three shadow tables through
  SCHED_PTR and SCHED_DATA and swaps, at once while run is 0 or at a frame
  boundary while run is 1. Tables are built for any slot configuration,
  in the standard order or with a new legal order in every round.
- The scoreboard is the reference model in SystemVerilog. It is fed with the
  samples that the switch actually delivered for each slot, the start rounds
  read back from SLOT_START, the underflow gaps that a run forces on purpose
  (their length read from SLOT_UNDERFLOW), and the tables that were active. It
  computes every east-port sample by output index, counted from the first
  fmt_valid after run is set, and compares it and fmt_sof bit for bit.

A swap while running takes effect at a frame boundary that the bench cannot
see. The scoreboard applies it at the last boundary before a ROUND read made
just after CTRL.swap has cleared. That read lies after the real swap and
before any changed slot is enabled again, and in between the changed units
carry only zeros, so both choices give the same outputs.

Checks made in every run:

- every fmt sample and fmt_sof against the scoreboard, fmt_valid low while run
  is 0, high without a gap from its first cycle until run is cleared, and
  rising within 200 cycles of the acknowledge of the run write;
- for each slot, credits received minus samples sent never above its grant
  of 127·w + 1, and equal to it again once the slot has drained;
- reg_ack low 1 ns after core_rst_n falls, and never rising while it is low;
- reg_ack rising only at an edge of the block's cfg clock (core_clk in test
  mode) that sees reg_req high, and no earlier than the third cfg_clk edge
  after the first edge that sees reg_req high (outside test mode). The bench
  changes reg_req 1 ns after an edge and never on one, so a request raised
  after edge n counts from edge n + 1, and a rise belongs to the last rising
  edge at or before it;
- no credit while sw_ready is low, none while run is 0 (16 cycles after the
  write that clears run, for returns of reads already made), and none for a
  slot that holds no entries;
- sw_ready high outside reset and MBIST, and up within 4 cycles of the
  release of core_rst_n;
- sw_ready, sw_credit_valid and fmt_valid low during core reset, from the
  second core_clk edge after it is asserted;
- SLOT_UNDERFLOW zero for every slot before it is stopped, unless an underflow
  was forced, and ERROR zero at the end, unless a run expects a bit;
- a watchdog of 4 ms of simulated time and a limit of 200 cfg_clk cycles on
  every register access.

Reference model
---------------

``model/sfb_model.py`` is the index-domain behaviour of :doc:`architecture`:
ingress gain with rounding and saturation, the bit-reversed spreading of wide
slots over their units, leaf streams per round with start rounds and zero
rounds, the three levels with their base indices, lags and per-child state,
the combiners with rotation at m = 2J + p, rounding half up and saturation, and
forward mode. The coefficients come from ``model/coefficients.py``, the same
ones that ``rtl/sfb_pkg.sv`` carries. ``standard_schedule`` builds the three
tables of a legal schedule for a slot configuration, with the lags of the
Schedules table and, on request, a random legal order in every round.

The scoreboard in ``tb/sfb_tb_pkg.sv`` is the same algorithm written again in
SystemVerilog. ``model/gen_vectors.py`` ties the two together. It writes four
vector files into ``tests/cases`` from the Python model, each with its slots,
samples, start rounds, underflow gaps, tables and expected outputs:

=====================  =====================================================
file                   case
=====================  =====================================================
model_8x1.hex          eight one-unit slots, gains from 17 to 1023 (ingress
                       and combiner saturation), one underflow gap
model_mixed.hex        widths 1, 1, 2, 4, a random legal order in each of
                       three rounds, gaps on the two- and four-unit slots
model_wide8.hex        one eight-unit slot at gain 1500, one gap
model_swap.hex         8x1 swapped to 1, 1, 2, 4 at a frame boundary while
                       slots 0 and 1 run through
=====================  =====================================================

The ``+test=model`` run loads each file, computes the outputs with the
scoreboard and requires every one to match. It also builds the unshuffled
tables with the bench's own builder and compares them with the model's. The
files are generated for the package's HB_TAPS and must be regenerated with
``python3 model/gen_vectors.py`` when it changes; the run fails on a file made
for another length.

Runs
----

Each run is short. Sign-off allows twelve runs, so ``+test`` also takes
tests separated by commas, which run in turn, each from a full reset and
with its own 4 ms watchdog. design.json runs ``stop_swap`` after ``mixed``,
``wide_credit`` after ``wide8``, ``reenable`` after ``reconfig``,
``reg_core_reset`` and ``reg_early_ack`` after ``core_reset``, ``reg_drop``
after ``cfg_reset``, and
``lag_limit`` after ``quiet``.
The design review cases (DR-n, SR-n) are those of :doc:`design_review`. A forced
gap pauses the switch for one slot part of the way into a round of that slot,
so the slot underflows with some of its units filled. The gap is given to the
scoreboard after the last whole round sent, with its length from
SLOT_UNDERFLOW, which must lie between the pause and the pause plus two
rounds. Over the runs every slot number gets a forced gap.

========================  ==========================================================  ==================
run                       what it checks                                              covers
========================  ==========================================================  ==================
``+test=workload``        eight one-unit slots, full-scale random data at gain 36,    throughput target,
                          every queue at its full rate for 1,000 rounds. Prints       peak power
                          ``FIGURE samples_per_cycle`` over that window, and
                          ``FIGURE steady_from_ns`` and ``steady_to_ns`` for the
                          power window. No underflow, every output compared.
``+test=mixed``           widths 1, 1, 2, 4 with gains up to 700, a new legal order   SR-1, SR-4
                          in each of three rounds, full rate, a forced gap on every
                          slot one sample into a round
``+test=wide8``           one eight-unit slot at gain 1500 (ingress saturation),      SR-1
                          forced gaps with three and with six samples of a round
                          queued
``+test=reconfig``        8x1 to 1, 1, 2, 4 and back to 8x1 in traffic, slots 0       DR-5, SR-2, SR-3
                          and 1 running throughout. Stopped slots drain beside
                          running ones, DRAINED rises no earlier than 64 rounds
                          after a unit's last read and stays low for running
                          units, pools come back full, a narrowed slot and added
                          slots get exactly 127·w + 1 credits, swaps while
                          running, forced gaps on slots 0 to 7.
``+test=core_reset``      core reset in traffic; in a register write and in a read,   DR-1, DR-3, SR-6
                          each 5 to 13 ns after the request level rises, before
                          the core has seen it; and with a request in the first
                          cfg_clk cycle after release. Samples offered through
                          reset and right after it are ignored, then dropped
                          with ERROR.no_credit. Every
                          register reads its reset value and table a is active
                          again, also after a reset with all eight slots enabled.
                          After reload and swap a new configuration with
                          units that belong to no slot runs against the model.
``+test=cfg_reset``       cfg reset after the core saw a write (done, never           DR-3
                          acknowledged), before it saw one (not done), and while
                          idle, each followed by an access in the first cycle
                          after release. Traffic runs on unharmed.
``+test=quiet``           no credit and no fmt_valid for 1,000 cycles after reset;    DR-2
                          reset values, unused addresses, read-only registers,
                          field widths, SCHED_PTR increment and wrap, ERROR write
                          one to clear; a run with nothing enabled gives zeros, no
                          credits and a steady ROUND; FRAME refused while running;
                          a register access and a core reset in test mode.
``+test=mbist``           MBIST on all 12 macros passes; runs at least 2,560          DR-4, SR-5
                          cycles; shadow writes, run and a second start refused
                          while busy; start refused in traffic with the traffic
                          unharmed; MBIST after run was cleared with the leaf
                          queues nearly full and the switch still sending as
                          sw_ready falls, with no ERROR.no_credit for samples
                          taken before the fall, then exactly 128 credits a slot
                          and traffic against the model.
``+test=credit``          no credit while run is 0; a sample with no credit is        DR-1, SR-2
                          dropped; full rate with a switch that uses only four
                          credits a unit (no underflow, no gap between a slot's
                          credits above 12 cycles); a two-unit slot narrowed to one
                          and a slot added beside it. Slot 0 is then disabled while
                          the switch keeps its 128 credits on purpose, and slot 1 is
                          enabled on the drained unit 0, under a schedule that never
                          reads unit 0. Slot 1 spends its 128 credits into the unit
                          with no error, and the unit is not drained. Samples of the
                          disabled slot 0, which still holds credits, then give
                          ERROR.leaf_full, and once the switch has spent every
                          credit, one more sample gives ERROR.no_credit, since a
                          sample dropped at a full leaf spends its credit. Slot 0
                          enabled again before unit 0 drained is refused.
``+test=review``          widths 1, 1, 2, 4 with FRAME_LEN 256 and a new legal        SR-1, SR-3, SR-4,
                          order in each of 32 rounds; forced gaps one, two and        DR-5
                          three samples into a round of the wide slots; slot 1
                          stopped beside slot 0, drained and enabled again with
                          its counts cleared; a shadow write while a swap is
                          pending refused and without effect; a lone two-unit slot
                          drains; a four-unit slot stopped with a backlog of
                          rounds drains with no enabled owner, and its credits
                          still come back; a swap still pending when run is
                          cleared takes effect once level 1 has finished its
                          round (CTRL.swap clear and STATUS.active changed on
                          the next read).
``+test=model``           the scoreboard against the Python model's vectors           all model rules
``+test=clip``            each slot clips through its gain, slots 2 and 3 land        EC-1
                          exactly on 0x8000 and 0x7FFF, 0x7FFE and 0x8001 set
                          nothing; level 1, 2 and 3 sums overflow one at a time;
                          samples dropped for no credit, at a full leaf (a slot
                          disabled with its credits kept by the switch, whose unit
                          a second slot enabled there has filled) and while
                          sw_ready is low set nothing; a clear at
                          the last edge before the set shows keeps the bit; core
                          reset alone in traffic clears CLIP and cfg reset alone
                          keeps it, each with an access in the first cycle after;
                          reads while running, bits 31:11 read 0, a read does
                          not clear. Every CLIP read is compared with the model.
``+test=reg_core_reset``  core reset (3 core_clk cycles) swept in 7 ns steps over a   DR-3, MR-1,
                          SLOT_CFG write and a SLOT_CFG read holding a non-zero       MR-12
                          word, from 40.5 ns before reg_req rises until after
                          reg_ack falls, with cfg_rst_n high. The sweep runs
                          twice, with a host that lowers reg_req as soon as it
                          sees reg_ack and with one that holds reg_req for three
                          cfg_clk edges of reg_ack high. No reg_ack while
                          core_rst_n is low, no access hangs. An access is done
                          on the reset register file (a write holds afterwards,
                          a read returns 0) unless its reg_ack rose before the
                          reset and reg_req was low at the first cfg_clk edge
                          after the reset fell. Then a write is lost and a read
                          returns the word read before. The sweep must reach
                          each case (before the request, before reg_ack, reg_ack
                          high, after) at least twice and redo at least four
                          acknowledged accesses. Last, a write request raised
                          during a core reset and dropped before it ends gets
                          no reg_ack and is still done once after the reset
                          (SLOT_CFG reads its word), and the next write is
                          taken and reads back.
``+test=reg_early_ack``   dropped requests, each followed at once by the next         dropped request,
                          request, with cfg_rst_n high. A SLOT_CFG[b] write is        MR-12
                          acknowledged at cfg_clk edge E0, and the host holds
                          reg_req for 2, 3 or 4 more edges whatever reg_ack does.
                          Core reset falls 1.5 to 27.9 ns after E0 in 3.3 ns steps,
                          or one or two cfg_clk cycles later, and lasts 2, 3 or 4
                          core_clk cycles in turn (81 cases). It lowers reg_req and
                          raises a read of SLOT_CFG[a] at the first later edge that
                          shows reg_ack low, while reg_rdata still holds the
                          non-zero word of SLOT_CFG[a]. The read returns 0.
                          SLOT_CFG[b] holds the written word if reg_req was high at
                          a cfg_clk edge after the reset fell, and 0 otherwise. The
                          sweep must drop at least 36 repeated writes before their
                          reg_ack and leave at least 4 writes not repeated (72 and 9
                          on the RTL). Then, without a reset, SCHED_DATA writes at
                          level 0 and SLOT_CFG writes are dropped one or two edges
                          after reg_req rises, each followed by a read at the next
                          edge, with edge 0 of the write placed in each sixteenth of
                          the core_clk period (64 cases, all must be reached).
                          SCHED_PTR moves on by exactly one for each dropped write,
                          and SLOT_CFG reads the dropped word.
``+test=reg_drop``        SCHED_DATA writes with the SCHED_PTR level at 0, counted    DR-3, MR-12,
                          through SCHED_PTR. First, a write whose reg_req is seen     request drops
                          high at 0 to 6 cfg_clk edges (0 is a pulse between two
                          edges), at six start phases against core_clk, half of them
                          with the bus changed at the drop. One or two edges later
                          comes a held write, a held read of SCHED_PTR, or a write
                          dropped after one or three edges while it waits for the
                          port (336 cases). A taken write is done exactly once,
                          acknowledged or not, a pulse never, and a write dropped
                          within three edges gets no reg_ack. A next write dropped
                          while it waits may or may not have been taken, so both
                          counts are accepted and tallied, unless it was
                          acknowledged or the port was idle at its first edge. Then
                          cfg reset alone, one or three cycles long, under a write:
                          before its first edge, just after it, two and one edges
                          before reg_ack, and with reg_ack high. The host holds
                          reg_req through the reset, or lowers it during the reset
                          and raises an access in the first cycle after the release
                          (60 trials). Each write runs undisturbed first and again
                          78 cycles later, at the same phase to within 30 ps and
                          clear of core_clk edges, so it reaches reg_ack at the same
                          edge. No reg_ack 1 ns into the reset or at the first five
                          edges after the release. A held write is done once if the
                          reset came before its first edge and twice from one edge
                          before reg_ack, a lowered one not at all or once. In
                          between both counts are accepted and tallied.
``+test=lag_limit``       level-2 lags of 31, 0, 17 and 31 on inputs 0 to 3           level-2 lag limit,
                          and level-3 lags of 63 and 17, against the model,           MR-2, MR-13
                          first in an 8x1 schedule with level-1 node 3 in cycles
                          0 and 1 and level 2 reading input 3 in cycle 3 of every
                          round, then in a shuffled one. SCHED_DATA writes of
                          level-2 words with every lag from 32 to 63 are refused
                          with ERROR.sched_refused and SCHED_PTR unchanged; the
                          shuffled shadow table around them is swapped in while
                          running and compared; words with lags 31 and 63
                          written again are taken.
``+test=reenable``        slots 0 (four units), 3 and 6 fill their units with run     SLOT_CFG refusal,
                          at 0 and stream at full rate. Stopped (slot 0 one zero      credit ownership,
                          sample into a round) and disabled, with their pools         MR-3, MR-6 to MR-9
                          zeroed, enabling slot 4 on unit 7, slot 6 again and slot
                          0 again is refused, SLOT_CFG unchanged. Widening,
                          moving and narrowing running slot 2 is refused, a new
                          gain is taken and used. Every queued sample returns its
                          credit to its own slot and no more. Enabled on drained
                          units, slots 0, 4 and 6 get their grants and run against
                          the model. Once all units have drained, narrowing
                          enabled slot 2 to one unit and enabling slot 1 on unit
                          6 of slot 6 are refused. Slot 6 is stopped with samples
                          in unit 6 and run cleared, moved to unit 7 while
                          disabled (after slot 4 is disabled), and enabling it
                          there is refused until unit 6 has drained with run set
                          again, then taken with a full grant.
``+test=wide_credit``     one slot of width 4, 2 and 8 on unit 0 up, FRAME_LEN 8,     grant of 127·w + 1,
                          level 1 reading node 1 first and units 1, 0 last; the       MR-4, MR-10
                          switch spends each credit in the cycle after it arrives.
                          No ERROR after 50 rounds and at the end, every output
                          compared; then four credits a unit in use, no
                          underflow and no gap between credits above 12 cycles.
                          Last, an eight-unit slot enabled and disabled with run
                          at 0 sends none of its grant once run is set.
``+test=stop_swap``       widths 2, 1, 1, 4 in forward mode, FRAME_LEN 256. CTRL =    swap at a stop,
                          3 early in a frame (CTRL reads 3), CTRL = 0 about 50        MR-5, MR-14
                          cycles later, then CTRL = 1 on the shuffled table; later
                          CTRL = 2 and CTRL = 1 on a third order. CTRL.swap clear
                          and STATUS.active changed after each stop. These two
                          restarted sessions, from their 65th round, must match
                          the model for one count of reads before the restart,
                          within four rounds of the stop's ROUND value. Then, on
                          a fourth order with run at 0, CTRL = 3: within the first
                          frame CTRL reads 1 and STATUS.active has changed (that
                          session is not compared). After a drain, CTRL = 4 while
                          running clears run, MBIST stays idle and
                          ERROR.ctrl_refused is set.
========================  ==========================================================  ==================

The bench misses one mutant of the CLIP register: a clear that wins over a
set in the same cycle. CLIP is read one stage after the access, so from the
ports a clear in the cycle of a set cannot be told from a clear just after
it. The 8-cycle bound is checked for bit 10 only, since leaf writes cannot be
seen at the ports.

The sticky bits are therefore proved on the core register file
(``make formal-clip``, in CI). tests/formal/clip/clip_check.sv instantiates
sfb_regport with every input free, cfg_clk and both resets included, and
test_scan_en low. It takes a W1C clear from the register file's own copy of
the access (address 0x09, write, data bit set) and a set from the clip_set
input, and asserts for each of the eleven bits that a set alone sets, a
clear alone clears, a set and a clear in the same cycle leave the bit set,
neither holds it, and core reset clears it. It also asserts that a read of
0x09 leaves bits [31:11] of the read hold at 0. SymbiYosys proves all of
them by k-induction in about 3 s. The same proof fails on
tests/cases/clip_formal/clear_wins.patch, where the clear wins, at the
same-cycle assertion. The reg_rdata copy in the cfg_clk domain is not in the
proof.

In gate-level runs sign-off fills the memories and the bench's uninitialised
variables at random. The bench initialises all of its own state and judges no
output before reset.

With every register of the RTL started at random (Verilator,
``--x-initial unique`` and ``+verilator+rand+reset+2``), ``+test=workload``
passed at four seeds of twelve and failed at the others, while the all-zero
start passed. The cause is the bench, not a register without reset. The
bench holds core_rst_n low from time 0, so the pin never falls, and the
first stage of the reset synchroniser is cleared only on that edge in
simulation. Where its second stage starts at 1, the RTL assertions check
random state at the first clock edge. Where it starts at 0, the synchronised
reset never falls, so registers behind a clock gate that stays closed during
reset keep their random values (the slot enable and width fields, and the
filter's child samples). Forcing those two groups to 0 at time 0 made the
failing seeds pass. In silicon the asynchronous clear acts on the level and
clears them. The bench still starts with reset low and does not model that
start, so a reset-state fault hidden by it would not be seen in these runs.

MBIST failure
-------------

``tests/cases/sram_2p_stuck_bit.v`` is a model of the two-port macro, written
from its datasheet, in which data bit 13 of every word is stuck at 0. With it
in place of the kit's model the ``+test=mbist`` run must fail, because STATUS
then shows no pass and MBIST_FAIL is not zero. Sign-off plants it as a fault.

Not checked
-----------

- Six mutants survive in run full-f6c9562 (90% of all caught, 85% of
  control): the MBIST collar's address bit 6 of u_l2q inverted, the cfg clock
  mux input inverted, bit 2 of ingress's unit-cover test stuck at 1 (a
  width-8 slot's range), ingress's sample count bit 12 inverted, u_lq0's
  BIST allow inverted and the MBIST wait condition stuck at 1. No run tells
  them from the RTL yet.
- The wide_credit run fails on the RTL before the mends only on the grant
  count. With the bench's switch the credit of the first read of a round
  reaches a full unit only after that unit was read, so the drop of the
  reported fault is not reproduced.
- The bench repeats long blocks of register and traffic code across its
  runs, and its Verilator build takes about 8 minutes.
- fmt_i, fmt_q and sw_credit_slot in cycles without their valid, which the
  specification leaves open, and test_scan_out, which the netlist drives from
  its scan chains.
- The exact latencies: the cycle of a leaf read is not visible, so the 4-cycle
  credit bound is checked only through a slot's longest gap between credits
  and through full rate with four credits a unit.
- The width-8 case of ``+test=wide_credit`` at four credits a unit. It fails
  with 120 underflow rounds from the point where the switch starts to hold
  credits back. With an eight-unit slot at full rate a credit returns in
  every cycle, and a grant is sent only in cycles without one, so most of the
  grant is probably still unsent at that point and the run's assumption of a
  full pool is wrong. This has not been confirmed from the waveform.
- Which read a restarted session starts from. The stop_swap run searches
  nine counts around the stop's ROUND value, so a loss or repeat of a whole
  round of a slot at a stop, alike on all its units, would pass.
- Which entry of the shadow table a refused SCHED_DATA word would have
  changed, beyond the one entry that lag_limit swaps in and compares.
- Which frame boundary a swap while running takes. A swap between tables that
  differ for a running slot is not run, since only unchanged entries are
  hitless.
- Underflow counts near saturation, ROUND wrapping, FRAME_LEN values other
  than 8, 16, 24 and 256, HB_TAPS other than the package's value, and
  test_mode and scan, which have their own scripts.
- The MBIST fail path of the single-port macros and the order of the March
  elements, beyond the run's length.
- The unit that the next sample of a wide slot goes to after one of its
  samples was dropped at a full leaf. The runs overfill only the leaf of a
  one-unit slot.
- The stale filter state left when run is cleared in traffic. After MBIST
  in ``+test=mbist`` the first 64 rounds of outputs are not compared.
- The reset synchronisers' timing in test mode, beyond sw_ready coming back
  within 4 cycles.
- Which access an acknowledge at the third cfg_clk edge or later belongs to.
  The monitor sees only when reg_ack rises, so an acknowledge of a dropped
  access that came that late would be caught only by the read data, and at
  the rated clocks the read data can be right by chance.
- The earliest acknowledge in test mode, where the cfg_clk domain runs on
  core_clk.
- A repeat after a core reset that is acknowledged before the host drops it.
  With holds of 2 to 4 edges ``+test=reg_early_ack`` reaches none, and
  ``+test=reg_core_reset`` covers it with its slow host.
- A SLOT_CFG write done twice, which reads the same as one done once. Only
  the SCHED_DATA cases of ``+test=reg_early_ack`` count how often a dropped write
  was done. The reset lengths are taken in turn over the offsets, not
  crossed with them.
- Whether a request that the host drops while it waits for the port was
  taken, and which row of the Resets table of :doc:`interface` applies to a
  cfg reset between the edge that takes a request and two edges before
  reg_ack. The port shows neither, so ``+test=reg_drop`` accepts both counts
  there and reports how often each occurred.
- The reset trials of ``+test=reg_drop`` rely on a write made twice at the
  same phase reaching reg_ack at the same edge, which holds in a zero-delay
  simulation. A trial whose repeat differs fails rather than passes.
- ``+test=reg_drop`` runs with run at 0 and no traffic, and takes the port as
  idle after six quiet cfg_clk cycles, a gap that the documents do not state.
  Its drops are made 1 ns after an edge, so a drop close to the edge is not
  tried.
