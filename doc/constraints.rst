Baldachin-SFB constraints
=========================

The block is timed in two modes, each with its own SDC in ``flow/sdc``.
``func.sdc`` covers functional operation with MBIST at speed, and
``shift.sdc`` covers scan shift. Sign-off reads both. The flow's stages
read ``func.sdc``, with the scan enable left free, so that placement and
repair also see the shift paths between scan flops. After the clock tree
and in the ECO, ``shift.sdc`` is read in a session of its own and shift-only
hold misses are repaired there (:doc:`flow`, Shift-mode hold).

Clocks
------

==========  =========  ==========  =========================================
mode        clock      period      source
==========  =========  ==========  =========================================
func        core_clk   7.518 ns    port ``core_clk``
func        cfg_clk    40 ns       port ``cfg_clk``, through the clock mux
shift       core_clk   40 ns       port ``core_clk``, also through the mux
==========  =========  ==========  =========================================

Every clock has 0.225 ns of setup uncertainty and 0.05 ns of hold
uncertainty. The two clocks of functional mode are asynchronous.

The cfg_clk domain is clocked from the output of ``u_cfg_clk_mux``, an
sg13g2_mux2_1 whose select is test_mode. Each mode fixes test_mode by case
analysis, so exactly one clock passes the mux and no generated clock is
needed on its output. In functional mode cfg_clk passes, and in shift mode
core_clk does, so all eight chains shift on one clock.

Modes
-----

=============  ==========  ============  ========================================
mode           test_mode   test_scan_en  used by
=============  ==========  ============  ========================================
func           0           0             sign-off
func (flow)    0           free          placement and repair
shift          1           1             sign-off
=============  ==========  ============  ========================================

The flow variant is selected by ``SDC_SCAN_ENABLE = free`` in the
environment, which ``flow/config.mk`` sets. Without it ``func.sdc`` holds
test_scan_en at 0, as sign-off expects.

Drivers, loads and derates
--------------------------

Every input, clocks included, is driven by sg13g2_buf_2, and every output
carries 20 fF. Cells and nets get a 5% derate, early and late. The SRAM
macros have slow, typical and fast Liberty views in the kit, so they need no
extra derate.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. The SDC
takes the reference from sign-off's helper (``at_mean_arrival``), which gives
the bare clock before the tree is built and the register nearest the mean
after it. The time left inside the block is the period less the setup
uncertainty and the outside delay.

===========================  ==========  =============  =============  ================
ports                        clock       outside max    outside min    inside the block
===========================  ==========  =============  =============  ================
sw_* inputs (west)           core_clk    4.9 ns         0.0 ns         2.393 ns
sw_* outputs (west)          core_clk    4.9 ns         0.0 ns         2.393 ns
fmt_* outputs (east)         core_clk    3.4 ns         0.0 ns         3.893 ns
reg_* (south)                cfg_clk     16.0 ns        0.0 ns         23.775 ns
test_scan_out in func        core_clk    16.0 ns        0.0 ns         hold only
all but core_clk in shift    core_clk    16.0 ns        0.0 ns         23.775 ns
===========================  ==========  =============  =============  ================

For the west inputs this is 7.518 - 0.225 - 4.9 = 2.393 ns from the pin to
the setup point of the first flop, so the sw_* inputs must land in flops
close to their pins, and the credit outputs must leave from flops there too.
The east outputs keep 3.893 ns.

Exceptions
----------

Every exception is listed here with its reason, which the SDC repeats in a
comment above it.

- ``set_case_analysis`` on test_mode, in both modes, fixes the mode. It
  selects the clock of the cfg domain and the reset bypass.
- ``set_case_analysis`` on test_scan_en holds scan enable off in functional
  mode at sign-off and on in shift mode, so that shift mode times only the
  shift paths.
- ``set_false_path -setup`` to test_scan_out, in functional mode. The last
  flop of each chain also feeds functional logic, so the path to the pin
  exists, but nothing samples the pin outside shift and shift mode times it
  against the 40 ns clock. Hold stays checked.
- In the flow variant, test_scan_in and test_scan_en get the 16 ns input
  budget and ``set_false_path -setup`` from them. With the enable free they
  reach the scan flops at the 7.5 ns clock, though their budget belongs to
  the shift clock, and the flow still repairs their hold.
- At sign-off in functional mode, test_scan_in gets ``set_max_delay 7.5
  -ignore_clock_latency`` with ``set_false_path -hold``. With the enable
  held off the scan inputs feed only the held scan multiplexers, so they are
  bounded like the asynchronous inputs.
- ``set_max_delay 7.5 -ignore_clock_latency`` from cfg_clk to core_clk and
  back, with ``set_false_path -hold`` on the same paths. The register port
  hands its held address, data and read data across with a synchronised
  request and acknowledge. One core_clk period bounds each direction, and the
  handshake keeps the held words steady for at least two destination cycles.
  A cfg reset alone is the one event after which the cfg side cannot tell
  whether an acknowledge is still coming. The core's acknowledge of an
  interrupted access falls at most five core_clk cycles after the reset
  reaches the request level, and reaches the acknowledge synchroniser within
  the 7.5 ns bound, 45.1 ns in all. That synchroniser samples again no
  earlier than the third cfg_clk edge after the reset pin rises, at least
  80 ns after it fell, which leaves about 35 ns at the rated clocks less the
  reset's own insertion delay. The argument needs two cfg_clk periods longer
  than six core_clk periods, and in test mode, where the reset synchroniser
  is bypassed, it is replaced by the 8-cycle minimum cfg reset of
  :doc:`interface`.
- ``set_max_delay 7.5 -ignore_clock_latency`` from core_rst_n and cfg_rst_n,
  with ``set_false_path -hold``. Both resets assert asynchronously and release
  through a two-flop synchroniser, which also covers removal.

No clock group and no full false path is used, so every crossing and every
asynchronous input keeps a bound. In shift mode the resets are ordinary
inputs with the 16 ns tester budget, since the tester holds them still while
it shifts, and shift mode has no exceptions beyond its case analysis.

Known limits
------------

- The two hops where a chain passes between the core_clk flops and the
  cfg_clk flops are cross-clock paths in the func SDC, so func repair does
  not see their hold. The shift-mode hold repair does. The scan stitcher
  keeps each clock domain in one run of its chain, so a chain has at most
  two such hops.
- Before the clock tree the port budgets count from the ideal clock edge.
  They move to the mean register arrival once the tree exists and the SDC is
  read again.

What has been checked
---------------------

``make early`` reads both SDCs on the placed database at the slow and fast
corners, with ideal clocks. Its lock, sdc, constrained and exceptions checks
pass, which is the best verdict an early run gives (SIGNOFF PARTIAL). Slack,
clock latencies and the reference pins after the tree are judged by the
whole sign-off run of ``make signoff``. On the routed database it repeats
the sdc, constrained and exceptions checks, and it checks setup and hold in
both modes at the slow, typical and fast corners with extracted parasitics
and 5% OCV, the port budgets and the clock skew at the port registers,
clock pin slew, and slew, load and fanout. Each whole run is recorded in
runs/, with its figures in the README's table of targets.
