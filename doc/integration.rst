Integration notes
=================

Baldachin-SFB is delivered as one flat hard block, ``baldachin_sfb``, in IHP
SG13G2. It takes routed slots from the channel switch on its west edge and
sends one rebuilt 16-bit I/Q sample per core_clk cycle to the port formatter
on its east edge. The processor carries four copies, one per downlink port.
Ports and registers are specified in :doc:`interface`, and the port budgets
are derived in :doc:`constraints`.

Measured figures in these notes name their run. The hand-off views now
come from run full-f6c9562, the layout of release 2.1, and its port timing
is in the table under Port budgets. Power, taps, drop and mean clock arrivals elsewhere in these notes
come from run full-5650bbd, the release run of release 1.0 (the RTL frozen
at 97ad3e6, HB_TAPS = 11), and were not measured again on the new layout
except where a figure names run full-f6c9562. The arrival spread and the
placement of the west interface come from run full-aab7ca4 and its views
(run record "Hand-off views of run full-aab7ca4").

Views
-----

``make views`` builds every view from the final database of the same run.
None of them is committed.

==============  ==============================================================
view            contents
==============  ==============================================================
GDS             full layout, with the 12 SRAM macros merged from the kit
LEF abstract    outline, signal pins, VDD and VSS taps, obstructions
Liberty         boundary timing model of func mode, one library per corner:
                ``baldachin_sfb_slow`` (1.08 V, 125 C), ``_typ`` (1.20 V,
                25 C) and ``_fast`` (1.32 V, -40 C)
netlist         final Verilog, flat, with clock tree, scan chains and repair
                buffers
SPEF            parasitics of the routed block, one file per corner: the
                kit's nominal rules, with capacitance times 1.12 (slow), 1.0
                (typical) and 0.88 (fast)
SDC             one file per mode, ``func`` and ``shift``, as sign-off reads
                them, with every port budget resolved to its reference pin
==============  ==============================================================

- Each Liberty model is written in a session that holds its own corner alone,
  from the func SDC without the port driving cells, with zero source latency
  and no OCV derate. The level above adds its own drivers and derate. The
  output tables are filled from the block's own timing with the extracted
  port nets, so they include the wire from the output buffer to the pin.
- The models time func mode only. test_mode and test_scan_en have no arcs
  and must be held at 0 by case analysis. Shift mode is timed from the
  netlist, the SPEF and ``baldachin_sfb_shift.sdc``.
- Instance names in the netlist hold a slash (``u_lq0.u_sram/u_ram``), so
  the SPEF declares ``|`` as its divider. A tool that reads the SPEF onto
  the routed database must set its path divider to ``|`` while it reads it.
  One that reads it onto the netlist view (``baldachin_sfb.v``) must leave
  the divider at ``/``, because with ``|`` OpenSTA loses every net and
  instance whose name holds a slash (5,771 nets in run full-5650bbd) with
  warnings only. The netlist view has no antenna diodes, so their 159 SPEF
  entries find no instance.
- The SDC files source nothing. Their port delays count from a register's
  clock pin (``-reference_pin``), which is how the budgets below are defined.
  The comments that give each exception's reason are in :doc:`constraints`.
- The kit characterises the SRAM macros' fast view at -55 C, against -40 C
  for the standard cells. Fast-corner figures inside the block use that view
  as it is.

Outline and pins
----------------

The outline is a 3:2 rectangle, long side east-west: a die of 2,259.36 by
1,515.78 um (3.425 mm²) around a core of 2,228.64 by 1,485.54 um
(:doc:`floorplan`). The LEF abstract carries this size, and the Liberty
model's area is the die's.

======  ==================================  ==============================
edge    ports                               layer and position (um)
======  ==================================  ==============================
west    ``sw_*`` (33 pins)                  Metal3, 4.2 pitch, y 1,055.88
                                            to 1,190.28
east    ``fmt_*`` (34 pins)                 Metal3, 4.2 pitch, y 301.98 to
                                            440.58
south   ``test_*``, ``reg_*``, core_clk,    Metal2, 2.4 pitch, x 1,014.72
        cfg_clk, core_rst_n, cfg_rst_n      to 1,245.12
        (97 pins)
north   none
======  ==================================  ==============================

Every signal pin is 1 um deep on the die edge. The abstract obstructs
Metal1 to TopMetal1 over the whole die, less a notch at each signal pin two
routing pitches deep and one pitch wider on each side, so a router reaches
each pin from outside the block on the pin's own layer.

Supply
------

VDD and VSS each enter only through five TopMetal2 taps, 210 by 10 um, which
are the block's supply pins (USE POWER and USE GROUND). There is no other
supply entry. At each edge the VDD tap lies outside and the VSS tap 5 um
further in, and every tap lies over at least five TopMetal1 straps of its
rail.

=======  ===========================  ===============  ===============
edge     tap centres, x (um)          VDD, y (um)      VSS, y (um)
=======  ===========================  ===============  ===============
north    376.56, 1,129.68, 1,882.80   1,484.66 to      1,469.66 to
         (W/6, W/2, 5W/6)             1,494.66         1,479.66
south    564.84, 1,694.52             11.12 to 21.12   26.12 to 36.12
         (W/4, 3W/4)
=======  ===========================  ===============  ===============

The block draws 138.9 mW at the sustained workload at the typical corner,
115.2 mW at the slow corner and 170.6 mW at the fast corner, which carries
the largest supply current: 129.2 mA per rail at peak (run full-1e5e382,
own grid check, each corner with its own cell and SRAM Liberty; the SRAM
models have no leakage, so their share is an estimate). The taps do not
share it evenly. At the fast corner the VDD taps carry, at peak and at 1.25
times peak:

=======  ======================  ========  ===========
edge     tap, x (um)             peak mA   1.25 x mA
=======  ======================  ========  ===========
north    271.56 to 481.56        22.9      28.7
north    1,024.68 to 1,234.68    31.8      39.8
north    1,777.80 to 1,987.80    19.0      23.8
south    459.84 to 669.84        24.3      30.4
south    1,589.52 to 1,799.52    31.1      38.9
=======  ======================  ========  ===========

The VSS taps carry within 1 mA of their VDD neighbours. The report of
every corner and rail is ``build/checks/power_grid/em.txt`` of
``make signoff``.

The processor grid must bring TopMetal2 onto all ten taps:

- A VDD tap can be reached from outside the die edge or along its own track.
- A VSS tap can be reached along its own track or from the block's interior
  side, over the block.
- TopMetal2 between the two taps of a site is obstructed.
- Nothing of the level above may land on TopMetal1 or below over the block,
  since the block's TopMetal1 straps and everything under them are covered
  by the abstract's obstructions.

The block's static drop is measured from its taps as ideal sources: at
1.25 times peak, 6.03 mV on VDD and 5.99 mV on VSS at the fast corner and
4.96 and 4.91 mV at the slow corner (run full-1e5e382, own grid check,
with each cell's supply pin read as its bar on the rail). The drops of the processor grid up to
the taps add to these, so the 24 mV limit at 1.25 times peak is shared
between the levels. The level above must hold its own drop to each tap under
the remainder, about 18 mV, less whatever margin it keeps.

Routing over the block
----------------------

Only TopMetal2 is free over the block, except at the taps and between the
two taps of each site. Signals and straps of the level above may cross the
block on TopMetal2 there. They couple to the block's TopMetal1 straps only,
which are supply.

Clocks
------

=========  ===================  =================  ===========================
clock      period               source             domain
=========  ===================  =================  ===========================
core_clk   7.518 ns (133 MHz),  port ``core_clk``  datapath, queues, sequencer,
           40 ns in shift                          register file, MBIST, scan
cfg_clk    40 ns (25 MHz)       port ``cfg_clk``   register port, interface
                                                   side
=========  ===================  =================  ===========================

- cfg_clk is asynchronous to core_clk and needs no phase relation to it. The
  only crossing is the request and acknowledge handshake of the register
  port.
- The block makes no clock of its own. Inside it there are clock gates and
  one mux (``sfb_clock_mux``), which gives the cfg_clk domain core_clk while
  test_mode is 1.
- The constraints assume 225 ps of setup and 50 ps of hold uncertainty on
  both clocks.

The port budgets count from the mean arrival of each clock at the block's
registers, so the level above must balance the switch's and the formatter's
clock against the mean insertion delay below. The figures are measured on
the final database in func mode under the sign-off's OCV, with each
register at the midpoint of its early and late arrival and the SRAM clock
pins left out (run full-aab7ca4, in ns):

=========  ======  =========  ======  ======  ======
clock      corner  registers  min     mean    max
=========  ======  =========  ======  ======  ======
core_clk   slow    8,572      2.929   3.401   4.256
core_clk   typ     8,572      1.854   2.142   2.727
core_clk   fast    8,572      1.253   1.448   1.880
cfg_clk    slow    69         1.175   1.205   1.232
cfg_clk    typ     69         0.745   0.766   0.784
cfg_clk    fast    69         0.492   0.507   0.519
=========  ======  =========  ======  ======  ======

In run full-5650bbd, which the views of release 1.0 come from, sign-off
gave mean arrivals of 3.826, 2.410 and 1.631 ns for core_clk and 1.175,
0.748 and 0.498 ns for cfg_clk (slow, typical, fast); the table above is
from run full-aab7ca4.

The SRAM clock pins are fed from an early branch of their own, 0.57 ns from
the port at the slow corner, which the Liberty model's min_clock_tree_path
arc shows. Setup and hold at the ports in the Liberty model already include
the block's own tree.

Port budgets
------------

Each delay is outside the block, counted from the clock's mean register
arrival (the reference pin in the SDC). Every input is driven by
sg13g2_buf_2 and every output loaded with 20 fF.

=====================  =====  ========  ===========  ===========  ===========
ports                  mode   clock     max (ns)     min (ns)     inside (ns)
=====================  =====  ========  ===========  ===========  ===========
sw_* inputs            func   core_clk  4.9          0.0          2.393
sw_* outputs           func   core_clk  4.9          0.0          2.393
fmt_* outputs          func   core_clk  3.4          0.0          3.893
reg_* inputs, outputs  func   cfg_clk   16.0         0.0          23.775
test_scan_out          func   core_clk  none         0.0          hold only
test_scan_in           func   none      7.5 to the   no hold
                                        first flop
core_rst_n, cfg_rst_n  func   none      7.5 to the   no hold
                                        first flop
every port but         shift  core_clk  16.0         0.0          23.775
core_clk
=====================  =====  ========  ===========  ===========  ===========

The reference pins are ``u_lq3.u_sram/u_collar.captured_data[14]$_DFF_P_/CLK``
for core_clk and ``u_regport.held_wdata[22]$_DFF_P_/CLK`` for cfg_clk in
func mode, and ``u_lq3.u_sram/u_collar.captured_data[11]$_DFF_P_/CLK`` in
shift mode. A new run chooses its own.

The Liberty models of run full-f6c9562 against the block's own timing under
the models' conditions (``make views-compare``), at the slow corner with
outputs at 20 fF, beside those of release 1.1 (run release-dbd3f63):

================  =================  ============  ============
port              quantity           release 1.1   full-f6c9562
================  =================  ============  ============
sw_valid          setup to core_clk  -2.164 ns     -2.249 ns
sw_valid          hold to core_clk   2.272 ns      2.356 ns
sw_credit_valid   clock to output    4.302 ns      3.751 ns
fmt_valid         clock to output    4.327 ns      3.883 ns
reg_addr[0]       setup to cfg_clk   -0.077 ns     -0.057 ns
reg_rdata[0]      clock to output    1.676 ns      1.613 ns
================  =================  ============  ============

The models agree with the block within 3.2 ps at every corner for these
ports. Each layout is placed and routed again, so each port moves by up to
0.5 ns and the level above must time against the new models.

Switch link
-----------

The link carries samples on sw_valid and returns credits on sw_credit_*, with
sw_ready to stop the switch. The switch must:

- Send a sample for a slot only while it holds a credit for that slot, and
  spend one credit per sample.
- Take one credit in every cycle with sw_credit_valid high. It is either a
  returned credit or part of a grant, which is 127·w + 1 credits for a slot
  of width w (128 for a one-unit slot). The grant is w - 1 short of the
  slot's entries so that a wide slot never meets a full queue.
- Stop sending within 8 cycles of sw_ready falling, and zero every credit
  pool while sw_ready is low.
- Zero a stopped slot's pool before software reconfigures that slot's units
  or enables the slot again.

A returned credit leaves on sw_credit_* within 4 cycles of the leaf read that
frees its entry. The switch's credit pool is sized to that round trip, and
the bound holds through at most three flops inside the block, so it cannot
be stretched by pipelining at the level above. sw_ready is low during core
reset and from 16 cycles before the first MBIST access until MBIST ends. A
sample for a slot without a credit, or for a full leaf queue, is dropped and
flagged in ERROR.

Formatter port
--------------

Once run is set, fmt_valid rises after a fixed latency and stays high until
run is cleared, with one sample in every cycle. The port has no
back-pressure, so the formatter must take every sample. fmt_sof marks the
first sample of each frame.

Resets
------

core_rst_n and cfg_rst_n are active low. Each is asserted asynchronously and
released through a two-flop synchroniser on its own clock, so its clock must
run for the release to take effect. Either domain can be reset alone, at any
time and in mid-traffic, and the two resets need no order between them.

- Core domain: while core_rst_n is low and for two core_clk edges after it
  rises, sw_ready, sw_credit_valid and fmt_valid are low and a register
  request waits without an acknowledge. reg_ack is low from the fall of
  core_rst_n until two cfg_clk edges after it rises, so cfg_clk must run
  for a register access to complete after a core reset. A core reset that
  falls while reg_ack is high clears it without a cfg_clk edge, so a host
  that lets core_rst_n fall during an access must take reg_ack through a
  synchroniser. sw_ready rises in the first cycle
  after the synchroniser releases. Core reset clears the register file, the
  run bit, credit counts, leaf pointers and filter state, and leaves every
  schedule table invalid.
- Cfg domain: while cfg_rst_n is low and for two cfg_clk edges after it
  rises, reg_ack is low and requests are ignored. A host that still holds
  reg_req when the cfg logic leaves reset has its request taken again, so a
  host that needs each access done once lowers reg_req while cfg_rst_n is
  low.
- Each reset pin must stay low for at least one cycle of its own clock, and
  cfg_rst_n for at least 8 core_clk cycles in test mode.
- An access that a reset interrupts has the outcome tabled in
  :doc:`interface` (Resets). A request that the host lowers before reg_ack
  is still done once if the block had taken it, and the next request then
  waits for the core's acknowledge of it.
- With test_mode at 1 both synchronisers pass the reset pins straight
  through, so the tester controls the resets directly.

Software brings the block up in this order, after core reset and after
MBIST alike:

1. Load the shadow schedule of each level through SCHED_PTR and SCHED_DATA.
2. Request a swap (CTRL.swap). While run is 0 it takes effect in the next
   cycle.
3. Write FRAME and configure and enable the slots (SLOT_CFG). A slot is
   enabled only on units that DRAINED shows drained. Units that held a
   stopped slot drain only while run is set, and until then an enabling
   write is refused with ERROR.ctrl_refused and SLOT_CFG unchanged.
4. Set CTRL.run. The timebase starts at t = 0, where every level reads
   schedule entry 0, and the enabled slots are granted their credits.

Registers
---------

The register port takes an 8-bit word address and 32-bit data with a
four-phase request and acknowledge on cfg_clk. The map is specified in
:doc:`interface` (Registers), with the outcome of requests that meet:

=======  ==============  ==================================================
address  name            use
=======  ==============  ==================================================
0x00     CTRL            run, swap request, MBIST start
0x01     STATUS          active table, MBIST done and pass, sw_ready
0x02     ERROR           sticky errors, write 1 to clear
0x03     FRAME           frame length
0x04     DRAINED         one bit per unit
0x05     MBIST_FAIL      one bit per macro
0x06     SCHED_PTR       schedule entry and level
0x07     SCHED_DATA      schedule word, written to the shadow table
0x08     ROUND           rounds since run was set
0x09     CLIP            sticky clip record, write 1 to clear
0x10+s   SLOT_CFG[s]     enable, width, base unit, gain of slot s
0x18+s   SLOT_UNDERFLOW  underflow rounds of slot s
0x20+s   SLOT_START[s]   round in which slot s started
=======  ==============  ==================================================

Bits [7:0] of CLIP record a full-scale word written for each slot at
ingress, and bits [10:8] a full-scale word out of the combiner of level 1, 2
and 3. Software can use it to set each slot's gain: a slot whose bit keeps
setting has too much gain, and a level bit alone shows the node sum
saturating.

MBIST
-----

MBIST runs March C- on all 12 macros at once, at core_clk speed, through the
macros' BIST ports. Software starts it with CTRL.mbist while CTRL.run is 0.
A start while run is 1 or MBIST is busy is refused and sets
ERROR.ctrl_refused. While it runs, CTRL.mbist reads 1 and sw_ready is low.

At the end STATUS.done is 1 and STATUS.pass tells whether every macro passed.
MBIST_FAIL has one bit per failing macro, in the order u_lq0, u_lq1, u_lq2,
u_lq3, u_l2q, u_l3q, u_sch1a, u_sch1b, u_sch2a, u_sch2b, u_sch3a, u_sch3b.
MBIST leaves every schedule and queue word 0, so software loads the
schedules again before it sets run.

Scan
----

Full scan has eight chains, from test_scan_in[k] to test_scan_out[k], and
holds all 8,641 flops. Chain 4 has 1,081 flops and the other seven 1,080
(run full-aab7ca4), so a load takes 1,081 shift cycles.

- Shift runs on core_clk at 25 MHz (40 ns) with test_mode and test_scan_en
  at 1. In test_mode every flop runs on core_clk, so the chains need no
  lockup latches.
- No at-speed capture mode is defined, so capture cycles also run at 40 ns
  with test_mode at 1 and test_scan_en at 0.
- In func mode test_mode and test_scan_en must be held at 0.
- The RTL drives test_scan_out to 0. Only the netlist has the chains.

Antennas at the edge
--------------------

An abstract written by OpenROAD carries no antenna figures, so the level
above sees neither the gate area behind a block input nor the diffusion
behind a block output. Inside the block the nets are checked up to their
pins with OpenROAD's antenna check. The level above must:

- Put an sg13g2_antennanp diode on every net that drives a block input,
  beside the net's driver, because the router's antenna repair at the top
  does not see the block's input gate and will not add one itself.
- Run the kit's antenna rule deck on the processor's GDS with the blocks
  merged. It sees the real gates across the edge, and it is stricter than
  the router's own check.

Block outputs are driven by buffers inside the block, whose diffusion
protects the top's wire up to the gates that it drives at the top.

What was not checked at block level
-----------------------------------

Run full-1e5e382 passed sign-off in both modes at all three corners, and
our own checks passed in the same run. What the level above must know:

- Sign-off's DRC does not check density. The kit's density deck
  (``run_drc.py --density_only``) on the block's GDS of run full-5650bbd,
  whose final database is the same as that of full-1e5e382, found the
  block without fill under the kit's minimum density on Activ (33.1%
  against 35%), Metal1 to Metal5 (13.2% to 25.3% against 35%) and
  TopMetal2 (0.6% against 25%, only the taps), with local fill-window
  rules also failing on Activ and Metal1 to Metal5. TopMetal1 (49.6%) and
  GatPoly (23.7%) passed. Fill is left to the level above, together with
  the extraction and timing that it changes.
- The kit's antenna deck found no violation on the same GDS. A stricter
  copy that gives no credit to a diode joined only by a higher metal
  flagged four gates at cumulative ratios of 201.0 to 226.3 against 200:
  three inside the SRAM macros behind u_lq1 A_ADDR[3] and B_ADDR[3] and
  u_l3q B_CLK, where the macro's own wiring counts, and the GATE input of
  the clock gate u_engine2.u_pre_gate.
- Sign-off's IR figure comes from its solver with every rectangle of a
  cell's supply pin linked to the others, which shorts the rail under each
  cell. Our grid check reads each cell's pin as its bar on the rail
  (runs/rail_pin_model.rst), and its slow and fast drops were about 11%
  above the linked model's on this layout.
- Power and drop at the slow and fast corners use the kit's SRAM Liberty
  at those corners, which has no leakage, so the SRAM share is an
  estimate.
- The Liberty model covers func mode only. The abstract was not routed into
  a level above, so pin access and the landing of supply on the taps were not
  tried in a router.
- LVS treats the SRAM macros as black boxes. MBIST passes in simulation of
  the final netlist only.
- Crosstalk was not analysed.
- The west interface is placed about 600 to 790 um from its pins (run
  full-aab7ca4), in the south band, where the plan puts it within about
  100 um. The west budget is still met, with +0.454 ns of setup slack on
  sw_valid at the slow corner (run full-1e5e382).

Nothing stands in ``signoff/pending``.

Hierarchy
---------

The block is flat, with no hardened partition inside, so flat timing across a
hierarchy does not apply within it. In the processor the block is timed by
its Liberty model, which holds only boundary arcs, and the processor's slack
leaves out paths inside the block. A flat run at processor level reads the
block's netlist and its SPEF under the instance path, with the func or shift
SDC of the block for the paths inside it.
