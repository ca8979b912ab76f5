Design review
=============

The plan of Baldachin-SFB, the three-level half-band recombiner for one
downlink port, was reviewed against the requirements before any design work.
Concrete cases were worked through it step by step (macro rows and channels
against the outline, port budgets across corners, clocking, power, and the
design's own hazards), and a fault was kept only where a case showed it. The
plan was then fixed. Each fix below is given as :doc:`architecture` and
:doc:`interface` now state it, which in several places goes further than the
first fix.

Bench runs are named by their plusargs (``+test=reconfig``) and are described
in :doc:`verification`. Timing, placement and route figures are recorded in
runs/. Results are kept there and not in this table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - core_rst_n is asserted alone for three cycles in full traffic. The
       link had no ready, so the switch keeps sending into reset. The queued
       entries and the credits in flight are lost for good, and an
       asynchronous reset between credit launch and capture can send a valid
       credit with a partly cleared slot number.
     - high
     - sw_ready is low while the core logic is in reset. The switch stops
       within 8 cycles and zeroes its credit pools. Credits reach a slot again
       when it is enabled and whenever sw_ready rises while it is enabled. The
       credit output flops reset synchronously. A sample for a slot that holds
       no credit is dropped and sets ERROR.no_credit.
     - ``+test=core_reset`` (reset in mid-traffic, credits balanced per slot,
       a sample offered in the first cycle after release)
   * - DR-2
     - Reset is released with no register written. The sequencer reads
       uninitialised schedule words from cycle 0, so sw_credit_valid is
       unknown in four-state simulation and random in silicon.
     - high
     - The run bit resets to 0, and while it is 0 there are no queue reads,
       no credits and fmt_valid is low. Each schedule word has a valid bit,
       and a read of an invalid word or of a sample index below 0 gives a
       zero sample. Core reset invalidates every schedule, so software loads
       and swaps one before it sets run.
     - * four-state reset simulation (Icarus)
       * ``+test=quiet`` (no credit and no fmt_valid for 1,000 cycles)
   * - DR-3
     - cfg_rst_n is asserted during a write after the core's synchroniser has
       seen the request. The reset clears the held address and data, and the
       core writes 0 to CTRL. A core_rst_n after a read but before reg_ack
       completes the read with 0.
     - high
     - The held address, write data and read data of the crossing have no
       reset. Resets clear only the request and acknowledge levels and their
       synchronisers. The core copies address and data on the synchronised
       request edge. The outcome of every interrupted access is tabled in
       :doc:`interface` (Resets).
     - * ``+test=reg_core_reset`` (core reset swept in 7 ns steps over a
         SLOT_CFG write and read, from before reg_req rises until after
         reg_ack falls)
       * ``+test=cfg_reset`` (cfg reset before and after the core saw a
         write)
       * ``+test=core_reset`` (core reset before the core saw a write and
         a read)
       * each with an access in the first cycle after the reset ends
   * - DR-4
     - MBIST is started in full traffic. Up to nine functional accesses are
       active in the cycle before BIST_EN rises, which the macro datasheets
       forbid. March data then reaches the level pipelines and sends credits
       and fmt_valid, and afterwards every schedule word is 0.
     - high
     - A start is accepted only while run is 0 and MBIST is idle, and is
       otherwise refused with ERROR.ctrl_refused. sw_ready falls 16 cycles
       before the first BIST access. The wrappers hold MEN and BIST_MEN low in
       the cycle before and after each BIST_EN edge, and BIST_CLK is on the
       CLK net. At the end the leaf pointers and the slots' credit state are
       cleared and credits are granted again. Software reloads the schedules.
     - * ``+test=mbist`` (start refused in mid-workload, pass on all 12
         macros)
       * assertion on MEN and BIST_MEN in the SRAM wrappers
       * MBIST pass on the final netlist in sign-off's gate-level runs
   * - DR-5
     - Eight one-unit slots become 1, 1, 2, 4 at one frame boundary. Levels 2
       and 3 apply the new schedule to samples made under the old one, the
       level-3 lag jumps by 21 entries, credits of old samples leave under new
       slot numbers, and a shadow write in flight meets the sequencer's read
       on a single-port macro.
     - medium
     - A slot that changes is stopped first and its units drain (DRAINED). A
       swap is hitless only for entries that are the same in both tables.
       Each unit's credit owner follows the slot configuration only once the
       unit is drained. Shadow writes are refused with ERROR.sched_refused
       while a swap is pending. Nothing is cleared by hand (see SR-3).
     - ``+test=reconfig`` (8x1 to 1, 1, 2, 4 and back in mid-traffic,
       against the model, credits balanced per slot)
   * - DR-6
     - Rows of two two-port and two single-port macros need 1,879 um plus
       channels in a core about 2,028 um wide. The channels shrink to 40 to
       69 um, where the kit's notes report global-route failures between
       stacked SRAMs, and at HB_TAPS = 11 the row no longer fits.
     - high
     - Two-port macros are placed only in the north strip and in a centred
       middle strip with at least 250 um open at each end for every
       north-south crossing. The six schedule macros form a row on the south
       edge with a pin window at its centre. Soft blockages fill the macro
       gaps. The minimum core width of about 1,880 um is derived and checked
       in :doc:`floorplan`.
     - * ``make check-floorplan``
       * global-route overflow in runs/
   * - DR-7
     - The cell count that picks HB_TAPS moves by more than one tap step with
       flow settings (ABC buffers, repair), and a step down to 11 taps
       shrinks the outline below the macro rows.
     - medium
     - The count is of placed standard cells after global placement, with
       scan flops and repair buffers and without ABC buffers, fill or taps.
       HB_TAPS is chosen once before RTL freeze, and the floorplan is checked
       at the chosen value.
     - cell counts at first synthesis and after global placement, with the
       choice, in runs/
   * - DR-8
     - With the SRAM clock 0.5 ns early, the address hold at the slow corner
       (0.85 to 1.0 ns against 0.36 ns of flop clock-to-output) misses by
       about 0.24 ns, and by 0.08 ns at the fast corner.
     - medium
     - The SRAM clock pins see the edge at least 0.75 ns early at the slow
       corner and 0.35 ns at the fast, measured for each macro after the tree
       is built. The early branch is built by script, because the tree
       builder ignores pin latencies. Hold cells on SRAM inputs are the
       fallback, with their area budgeted at the macro edges.
     - clock arrival at each macro after clock tree synthesis, and hold
       slack at slow and fast, in runs/

The plan's macro power sums were also corrected, to 24 mW in the queue
macros and 6 mW in schedule reads. They follow from the energy per access in
the macros' typical Liberty (33.4 pJ write and 26.0 pJ read on the two-port
macro, 14.2 pJ read on the single-port macro) at 133 MHz.

The following were recomputed and found to close: per-level rates and port
use, forwarded wide-slot timing, queue depth for every lag at 11 to 19 taps,
the depth of the credit path, the west and east port budgets against the mean
clock arrival, the two-port read path, and static IR drop and current density
with five taps per rail (an estimate of 4 to 17 mV at 75 mA).

Second review
-------------

A second review read the plan against the requirements, with nothing run,
and gave six more cases. Each holds for the plan as written. The
specification now settles every one, so the table gives the rule that
replaced the plan's text.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - id
     - failing case
     - severity
     - how the specification settles it
     - covered by
   * - SR-1
     - A four-unit slot is spread over u_lq0 and u_lq1. One sample reaches
       u_lq0 just after its read while u_lq1 is on time, so u_lq0 feeds a
       zero and falls one sample behind. The even samples then stay one
       position behind the odd ones until the slot is restarted, and the
       underflow count shows a single event.
     - high
     - Level 1 decides each round's leaf reads from a snapshot taken before
       the round's first read. A slot is read only if every one of its units
       is non-empty. Otherwise all its units are fed zero samples, nothing is
       read, and one underflow is counted. Each slot records its start round
       in SLOT_START, and zero rounds before it count no underflow.
     - * ``+test=review`` (underflow forced on a four-unit slot, order
         checked against the model)
       * ``+test=wide8``
   * - SR-2
     - After core reset run is 0 and no slot is enabled, so the grant made at
       reset reaches nobody. If it is made at first run instead, a slot later
       moved from two units to one still has 256 credits for 128 entries, and
       a slot added beside it never gets any.
     - high
     - A slot of width w is granted 127·w + 1 credits (first 128·w, see
       MR-4) when it is enabled and whenever sw_ready rises while it is
       enabled. Grants are sent only
       while run is set and sw_ready is high, and returned credits go first.
       Enabling a slot clears its credit count. The switch must zero a
       stopped slot's pool before its units are configured again.
     - * ``+test=reconfig`` (slot narrowed and a slot added without a
         reset, credits balanced per slot)
       * ``+test=credit``
   * - SR-3
     - Units 0 and 1 carry separate slots, and slot 1 is stopped while slot 0
       runs. Level-2 input 0 and level-3 input 0 keep carrying slot 0, so a
       drain "at every level" never finishes, and clearing those queues would
       corrupt slot 0. A lone two-unit slot never drains either, because its
       zero reads keep a seven-entry lag in its level-2 queue.
     - high
     - A unit is drained when its leaf queue is empty and it has been fed
       zero samples for at least 64 consecutive running rounds. That is
       longer than any path through filter state, level offset and lag.
       Nothing is cleared by hand, and the level queues are addressed by
       sample index, so they need no clearing. A unit with no enabled owner is
       read whenever it is non-empty, so a stopped slot always empties.
     - * ``+test=reconfig`` (one slot stopped beside a running one, the
         running slot checked against the model)
       * ``+test=review`` (lone two-unit slot)
   * - SR-4
     - Level 1 writes node 0's pair to level-2 input 0 in cycles 0 and 1 and
       node 1's pair to input 1 in cycles 2 and 3. Level 2 reads input 0 in
       cycles 1 and 5 and input 1 in cycles 2 and 6. Input 0 starts in cycle
       1 and input 1 only in cycle 6, so the node adds sample n of one child
       to sample n-1 of the other for good. The seven-sample lag has the
       same error.
     - high
     - The level queues are addressed by sample index, not by occupancy. Each
       level runs a fixed three rounds behind the level below and reads index
       J - lag of an input, where the base index J follows from the round
       count. An index below 0 reads as zero, so every legal schedule order
       gives the same output.
     - * ``+test=review`` (several legal schedule orders against the
         model)
       * ``+test=model``
   * - SR-5
     - Run is cleared in mid-traffic and MBIST is started. With sw_ready high
       the switch fills unit 0 to 128 entries and spends all its credits.
       MBIST overwrites the queue and its pointers are cleared at the end, so
       those credits never return and the slot hangs until a core reset.
       Samples sent during MBIST are lost as well.
     - high
     - sw_ready is low from 16 cycles before the first BIST access until
       MBIST ends, and the switch stops within 8 cycles and zeroes its pools.
       At the end the leaf pointers and the slots' credit counts, started
       flags and sample counters are cleared. sw_ready then rises, which
       grants every enabled slot its credits again.
     - ``+test=mbist`` (MBIST after traffic has filled the leaf queues,
       traffic resumed afterwards)
   * - SR-6
     - After one swap table b is active. A core reset alone returns the
       select to table a, so an old schedule runs. The asynchronous reset can
       also move address and enable flops inside the SRAM hold window and
       corrupt a word. A reload does not help while a swap waits for a frame
       boundary that never comes with run at 0.
     - medium
     - Core reset selects table a and invalidates every table. While run is
       0 a swap takes effect in the next cycle. Setting run starts the
       timebase at t = 0, where every level reads entry 0. Software must load
       the shadow table and swap before it sets run.
     - ``+test=core_reset`` (reset after a swap, reload, swap and run
       against the model)

ECO 1 review
------------

The plan of ECO 1 (:doc:`eco`) was reviewed before the patches were written.
EC-3 was checked with ``signoff run --only lock`` on the ECO
configuration, where 2 of 2 items passed.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC-1
     - A flag taken where the saturation is computed has four 22-bit adders
       and their compares in its fan-in at each level, and about 34 bits a
       rail at ingress. The ECO copies fan-in cones by register and gate
       names do not match the routed database, so about 330 adder bits
       (1,300 to 1,800 cells) would be built a second time, and every adder
       operand flop would get a second load.
     - medium
     - Flags are decoded from the registered written word and its
       registered write enable, one cycle after the write. A bit means the
       written word holds 0x7FFF or 0x8000 in I or Q, which every saturated
       sample does. The detection cones end at existing registers.
     - * ``+test=clip`` (each slot through its gain, each level, a sample
         exactly at full scale and one just below)
       * ``make formal-clip`` (``make eco1-formal`` at a86742c): set,
         clear and set over a same-cycle clear of every CLIP bit, proved
       * run eco1-dev2 (runs/eco1_development.rst): 397 cone cells against
         the 1,300 to 1,800 adder cells, and the new flag paths as the
         ECO's worst func paths with positive slack
   * - EC-2
     - The new read select for 0x09 leaves gates of the old read select
       without loads. Removing them, as the plan says, fails the [frozen]
       placement item, which counts a removed start cell.
     - low
     - The removed gates are listed under ``except`` in the [frozen] table
       with that reason, and the ECO's own goals bound cells removed as well
       as cells added.
     - the frozen check and goals of signoff/baldachin_sfb_eco1.toml, run
       on the ECO database of run eco1-dev2 (7 of 7 and 5 of 5)
   * - EC-3
     - The lock check was expected to fail the ECO configuration, because no
       locked limits file of its name is included. Checked with
       ``signoff run --only lock``, it passes, since the check binds a
       configuration only to a locked file of its own name. The real gap is
       the converse: nothing held the ECO to the release's limits.
     - medium as reported, low as found
     - signoff/baldachin_sfb_eco1.limits.toml is locked as an unchanged copy
       of the release limits, and the ECO configuration includes it. The
       ECO's own goals stay in the project's configuration.
     - the lock check of the ECO configuration (2 of 2 in the sign-off of
       run eco1-dev2, and in CI)

Review of the mends
-------------------

Five faults were found later with legal input at the ports (MR-1 to MR-5)
and mended in the RTL, which was then laid out again. The changed plan was
reviewed the same way as the first, from the requirements and the plan
alone. The review's findings are MR-6 to MR-16, each against the first
form of the mends.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MR-1
     - A core reset alone falls after the core has done a register access
       but before reg_ack. The acknowledge already in the cfg_clk
       synchroniser still reaches the host, so a write is acknowledged and
       lost, a read returns the value before the reset, and reg_ack can rise
       while core_rst_n is low.
     - high
     - reg_ack and its synchroniser are reset by either reset pin, through a
       reset synchroniser on cfg_clk. The request level is cleared only by
       the cfg reset, so the access is done once after the core reset.
     - ``+test=reg_core_reset`` (core reset swept over whole reads and
       writes, with a host that lowers reg_req at once and one that holds
       it)
   * - MR-2
     - A level-2 word with a lag of 60 to 63 reads an entry of its 64-entry
       input that level 1 has already written again.
     - low
     - Level-2 words with a lag above 31 are refused with
       ERROR.sched_refused (MR-13).
     - ``+test=lag_limit``
   * - MR-3
     - A slot is enabled on units that still hold a stopped slot's samples.
       Their credits go to the old owner, or a re-enabled slot holds up to
       twice the credits of its entries, and a wide slot's unit order is
       lost.
     - high
     - An enabling SLOT_CFG write is refused with ERROR.ctrl_refused unless
       its units are drained (widened by MR-6 to MR-8).
     - ``+test=reenable`` (slots 4, 6 and 0 enabled on full units)
   * - MR-4
     - A four-unit slot whose units level 1 reads in another order than
       bitrev fill order: a credit of a unit read early funds a sample for
       a unit still full, so a switch that keeps to its credits meets
       ERROR.leaf_full.
     - high
     - A slot of width w is granted 127·w + 1 credits. Reads are all or none
       in a round and fills one apart in bitrev order, so no unit then holds
       more than 128. Returns are unchanged, within 4 cycles.
     - ``+test=wide_credit``; the review's count of every schedule order
       for w = 2 and 4
   * - MR-5
     - Run is cleared with a swap pending. The select flips while level 1
       still finishes its round, so that round is read from two tables and
       a wide slot's units come out of step for good.
     - high
     - A swap waits until the round in progress has ended while run is 0,
       and still takes effect at a frame boundary while running.
     - ``+test=stop_swap``
   * - MR-6
     - An enabled two-unit slot whose units have drained is narrowed to one
       unit by a write that keeps enable at 1. No grant is made, so the
       switch keeps 255 credits for 128 entries.
     - high
     - A write that keeps enable at 1 and changes width or base is refused.
     - ``+test=reenable`` (drained slot 2 narrowed)
   * - MR-7
     - A stopped slot still owns an undrained unit, has its base changed
       while disabled, and is enabled on drained units elsewhere. The old
       entries return credits to it, or are never read again.
     - high
     - An enabling write is refused while any unit the slot still owns is
       not drained (ingress reports this per slot).
     - ``+test=reenable`` (slot 6 moved to unit 7 while unit 6 holds its
       samples)
   * - MR-8
     - A slot is enabled on a drained unit inside another enabled slot's
       range, or on the units of a stopped slot that still holds credits.
       Both slots' samples share a unit whose credits go to one of them.
     - medium
     - An enabling write is refused while a unit of its range lies in
       another enabled slot's range. The switch zeroes a stopped slot's
       pool before any slot is enabled on its units.
     - ``+test=reenable`` (slot 1 enabled on unit 6 of slot 6)
   * - MR-9
     - The documents said an enable was checked against the slot's units
       "before and after" the write, which for a disabled slot named the
       reset range and would refuse a good one-write enable.
     - low
     - The rule now names the new range and the units the slot still owns,
       and the RTL never checked a disabled slot's old range.
     - ``+test=reenable`` (one-write enables of slots 4, 6 and 0)
   * - MR-10
     - A slot disabled while its grant is being sent and enabled again
       before the rest is sent: the documents did not say whether the rest
       is still sent or added to the new grant.
     - medium
     - Disabling a slot cancels the part of its grant not yet sent, and a
       new grant replaces any part not yet sent, as the RTL did. Now stated.
     - ``+test=credit`` (grant on enable); ``+test=wide_credit`` (grant
       cancelled by a disable with run at 0)
   * - MR-11
     - A core reset clears reg_ack without a cfg_clk edge, inside the host's
       16 ns output window, so a host capture flop can go metastable.
     - medium
     - No change. The rule that no reg_ack is seen while core_rst_n is low
       needs the output cleared with the reset. The integration notes tell
       a host that lets core_rst_n fall during an access to take reg_ack
       through a synchroniser. Open.
     - not covered; listed in :doc:`verification`
   * - MR-12
     - A host that has seen reg_ack still holds reg_req when a core reset
       clears it, so the access is taken again after the reset. The host
       then lowers reg_req and raises its next request, and the repeat's
       acknowledge, still on its way through the synchroniser, ends that
       request at its second cfg_clk edge with read data that changed a few
       nanoseconds before.
     - high
     - A request whose reg_req is seen low before reg_ack keeps its request
       level until its own acknowledge has come back, and then falls without
       reg_ack. The next request is taken only once that acknowledge has
       fallen.
     - ``+test=reg_early_ack`` (core reset under a held write, and writes
       dropped without a reset, each followed at once by a read, with the
       earliest-acknowledge rule of every run); ``+test=reg_core_reset``
   * - MR-13
     - Lag 59 at level 2 is exact only for some pipeline latencies. With
       level-1 node c in cycles 0 and 1 and level 2 reading input c in
       cycle 3, write and read of one address can meet.
     - low
     - Level-2 lags above 31 are refused, which holds for every order. The
       largest lag a slot needs is 9, at 19 taps.
     - ``+test=lag_limit`` (that order with lag 31, lags 32 to 63 refused)
   * - MR-14
     - A CTRL write that clears run and starts MBIST while run is 1, and one
       that sets run and requests a swap while run is 0, had no outcome in
       the documents.
     - low
     - Stated: the first is refused with ERROR.ctrl_refused, the second
       swaps at t = 0, as the RTL does.
     - ``+test=stop_swap`` (run and swap together, run cleared with MBIST
       start)
   * - MR-15
     - A legal schedule may give one unit of a wide slot a valid level-1
       word and the other an invalid one, so their reads drift apart and a
       unit overflows.
     - low
     - The legal-schedule rules now require the same valid bit in the
       level-1 words of one slot's units.
     - not covered (a rule for software)
   * - MR-16
     - The documents do not say how many samples leave the east port after
       run is cleared, or in which cycle fmt_valid falls.
     - low
     - No change yet. Open.
     - not covered

Review of the register port change
----------------------------------

The handshake of MR-12 was reviewed the same way, from the requirements,
the plan and the documents, with every reset and every host action placed at
each point of an access. The changed handshake closes MR-12's case at both
ends of its reset window. The findings below are against the documents as
they stood, and the fixes are in :doc:`interface`, :doc:`integration` and
:doc:`constraints`.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MR-17
     - The host lowers reg_req at the edge where the acknowledge arrives.
       Read literally, the documents raised reg_ack then, which the host
       would take for its next request.
     - high as read, low as built
     - reg_ack rises only at an edge that sees reg_req high, as the RTL
       does. Otherwise the request is dropped. Now stated.
     - the rule of every run that reg_ack rises only at an edge that sees
       reg_req high; ``+test=reg_drop`` (drops at every edge up to reg_ack)
   * - MR-18
     - A host holds reg_req through a cfg reset alone. The request is taken
       again when the cfg logic leaves reset, so a swap request is done
       twice and acknowledged once, against a table that said no
       acknowledge.
     - medium
     - The outcome is stated for both cfg reset rows, and a host that needs
       single execution lowers reg_req while cfg_rst_n is low.
     - ``+test=reg_drop`` (cfg reset under a write, with a host that holds
       reg_req through it and one that lowers it)
   * - MR-19
     - A request lowered while it still waits for a dropped one is never
       taken, but the documents said a dropped request is done once.
     - medium
     - The rows now separate a request lowered before it was taken (not
       done) from one lowered after (done once).
     - ``+test=reg_drop`` (next write dropped while it waits; both counts
       are accepted there, since the port cannot show whether it was taken)
   * - MR-20
     - In test mode the reset synchronisers are bypassed. A short cfg reset
       during an access lets the next request be taken before the
       interrupted access's acknowledge has fallen, and that acknowledge
       ends it.
     - low
     - cfg_rst_n must stay low for at least 8 core_clk cycles in test mode.
     - not covered (a rule for the tester)
   * - MR-21
     - After a cfg reset alone, no acknowledge of the interrupted access may
       reach the synchroniser once it samples again. The margin rested on an
       unstated clock ratio, and no minimum reset pulse was given.
     - low
     - :doc:`constraints` derives the margin (about 35 ns at the rated
       clocks, with the ratio it needs), and :doc:`integration` gives the
       minimum reset pulse of one cycle of the domain's clock.
     - not covered by a run (a derivation)
