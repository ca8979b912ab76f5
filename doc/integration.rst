Integration notes
=================

Baldachin-SFB is delivered as one flat hard block, ``baldachin_sfb``, in IHP
SG13G2. It takes routed slots from the channel switch on its west edge and
sends one rebuilt 16-bit I/Q sample per core_clk cycle to the port formatter
on its east edge. The processor carries four copies, one per downlink port.
Ports and registers are specified in :doc:`interface`, and the port budgets
are derived in :doc:`constraints`.

The outline is a 3:2 rectangle, long side east-west, fixed at RTL freeze for
52% utilisation: a die of 2,259.36 by 1,515.78 um (3.425 mm²) around a core
of 2,228.64 by 1,485.54 um (:doc:`floorplan`). The LEF abstract carries the
frozen size.

Views
-----

The Makefile builds the hand-off views from the routed database with
``make views``. None of them is committed.

==============  ==============================================================
view            contents
==============  ==============================================================
GDS             full layout, with the 12 SRAM macros merged from the kit
LEF abstract    outline, pins on their edges, supply taps, obstructions
Liberty         boundary timing model, one file per corner (slow_1p08V_125C,
                typ_1p20V_25C, fast_1p32V_m40C)
netlist         final Verilog after routing, with clock tree, scan chains and
                repair buffers
SPEF            parasitics of the routed block, one file per corner (slow with
                maximum RC, fast with minimum RC, typical)
SDC             ``flow/sdc/func.sdc`` and ``flow/sdc/shift.sdc``, one for each
                mode
==============  ==============================================================

- Each Liberty file is written in a session with its own corner alone, from
  an SDC without the port driving cell, so the processor adds its own
  drivers.
- The kit characterises the SRAM macros' fast view at -55 C, against -40 C
  for the standard cells. Fast-corner figures inside the block use that view
  as it is.
- The RTL drives test_scan_out to 0. Only the netlist has the scan chains.

Pins
----

======  ================================================================
edge    ports
======  ================================================================
west    ``sw_*`` switch link, with flops within about 100 um of the pins
east    ``fmt_*`` formatter port
south   ``reg_*``, ``test_*``, core_clk, cfg_clk, core_rst_n and cfg_rst_n,
        in a window of about 250 um at the centre of the edge
north   VDD and VSS taps only
======  ================================================================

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
- The west and east budgets (4.9 ns and 3.4 ns) count from the mean arrival
  of core_clk at the block's own registers. The processor must therefore
  balance the switch's and the formatter's clock against the block's
  insertion delay. That delay is reported after clock tree synthesis in runs/
  and is not measured yet.

Resets
------

core_rst_n and cfg_rst_n are active low. Each is asserted asynchronously and
released through a two-flop synchroniser on its own clock, so the clock must
run for the release to take effect. Either domain can be reset alone, at any
time and in mid-traffic, and the two resets need no order between them.

- While the core logic is in reset, sw_ready, sw_credit_valid and fmt_valid
  are low, and a register request waits without an acknowledge.
- While the cfg logic is in reset, reg_ack is low and requests are ignored.
- An access that a reset interrupts has the outcome tabled in
  :doc:`interface` (Resets).
- With test_mode at 1 both synchronisers pass the reset pins straight
  through, so the tester controls the resets directly.

Core reset invalidates every schedule table and clears the register file.
Software must bring the block up in this order:

1. Load the shadow schedule of each level through SCHED_PTR and SCHED_DATA.
2. Request a swap (CTRL.swap). While run is 0 it takes effect in the next
   cycle.
3. Write FRAME and configure and enable the slots (SLOT_CFG).
4. Set CTRL.run. The timebase starts at t = 0, where every level reads
   schedule entry 0, and the enabled slots are granted their credits.

The same order applies after MBIST, which leaves every schedule word 0.

Switch link
-----------

The link carries samples on sw_valid and returns credits on sw_credit_*, with
sw_ready to stop the switch. The switch must:

- Send a sample for a slot only while it holds a credit for that slot, and
  spend one credit per sample.
- Take one credit in every cycle with sw_credit_valid high. It is either a
  returned credit or part of a grant of 128 credits per unit of the slot's
  width.
- Stop sending within 8 cycles of sw_ready falling, and zero every credit
  pool while sw_ready is low.
- Zero a stopped slot's pool before software reconfigures that slot's units
  or enables the slot again.

sw_ready is low during core reset and from 16 cycles before the first MBIST
access until MBIST ends. A returned credit leaves within 4 cycles of the leaf
read that frees its entry, which is the round trip that the switch's pool is
sized to. A sample for a slot without a credit, or for a full leaf queue, is
dropped and flagged in ERROR.

Formatter port
--------------

Once run is set, fmt_valid rises after a fixed latency and stays high until
run is cleared, with one sample in every cycle. The port has no
back-pressure, so the formatter must take every sample. fmt_sof marks the
first sample of each frame.

Power
-----

VDD and VSS each enter through five TopMetal2 taps, which are block pins
over several TopMetal1 straps each. With W the block width, three taps sit on
the north edge at W/6, W/2 and 5W/6, and two on the south edge at W/4 and
3W/4. The processor grid must reach all ten taps, since the block has no
other supply entry. Signals inside use Metal1 to Metal5 and the grid uses
Metal5 and TopMetal1, so only TopMetal2 is free over the block, clear of the
taps.

Peak load is the sustained workload with all eight units busy at full-scale
uncorrelated data. Until sign-off reports power from that run's activity on
the routed block, we use this estimate:

==================  ===================================================  =====
part                basis                                                mW
==================  ===================================================  =====
queue macros        three levels, one write (33.4 pJ) and one read       24
                    (26.0 pJ) per cycle at 133 MHz
schedule reads      three reads of 14.2 pJ per cycle at 133 MHz          6
logic               estimate for about 32,000 cells before synthesis     40
total                                                                    70
==================  ===================================================  =====

The macro energies are those of the macros' typical Liberty. No power
analysis has been run, so the logic share is the weakest figure. At 1.25
times peak the block draws about 87 mW, or 73 mA per rail at 1.2 V.

The specification allows a static drop of 24 mV (2%) per rail at 1.25 times
peak power. Since static drop scales with current, that is 1.6% at peak,
which is the limit sign-off applies. :doc:`floorplan` shares it out inside
the block. The block's drop is measured from its taps, taken as ideal
sources. In the processor the drop of the processor grid up to the taps adds
to it, so the limit is divided between the two levels and the block's share
must shrink by whatever the processor grid takes. Strap and via current
density must stay under 70% of the LEF DC limit at 1.25 times peak. Neither
the drop nor the current density has been measured yet.

Test
----

The block has two modes, ``func`` (MBIST at speed included) and ``shift``.

- Full scan has eight chains, from test_scan_in[k] to test_scan_out[k]. They
  shift on core_clk at 25 MHz (40 ns) with test_mode and test_scan_en at 1.
  In test_mode every flop runs on core_clk, so the chains need no lockup
  latches.
- Chains are stitched by location after global placement and balanced
  within 1%. None ends on the first stage of a synchroniser. Their lengths
  are known only after stitching.
- No at-speed capture mode is defined, so capture cycles must also run at
  40 ns.
- In ``func`` test_mode and test_scan_en must be held at 0. In ``shift``
  every port has a 16 ns budget.
- MBIST runs March C- on all 12 macros at core_clk speed. It is started with
  CTRL.mbist while run is 0 and reports in STATUS and MBIST_FAIL.

Hierarchy
---------

The block is flat, with no hardened partition inside, so flat timing across a
hierarchy does not apply within it. In the processor the block is timed by
its Liberty model, which holds only boundary arcs, and the processor's slack
leaves out paths inside the block. A flat run at processor level reads the
block's netlist and its SPEF under the instance path.
