Liberty model of run full-5650bbd against the block
===================================================

Run full-5650bbd is the release run (``make signoff RECORD=1`` at 5650bbd,
sign-off passed). We timed one port of each interface from its Liberty
models and from the block's own STA on its netlist and SPEF views, at the
slow, typical and fast corners, as was done for run full-aab7ca4 in
:doc:`views_aab7ca4`. Model and block agree within 1 ps on every figure.

What was run
------------

OpenSTA 3.1.0 (``sta``), one session a corner, three sessions on one thread
each. Every session read:

- the corner's cell library as the platform names it
  (``sg13g2_stdcell_slow_1p08V_125C``, ``_typ_1p20V_25C``,
  ``_fast_1p32V_m40C``) and the two SRAM libraries that ``flow/config.mk``
  names for that corner (``_slow_1p08V_125C``, ``_typ_1p20V_25C``,
  ``_fast_1p32V_m55C``)
- ``baldachin_sfb.v``, then ``link_design baldachin_sfb``
- ``baldachin_sfb_func.sdc`` without its ``set_driving_cell``,
  ``set_input_delay`` and ``set_output_delay`` commands
- the corner's SPEF, read last, because a reduced port net keeps the load it
  was first timed with

The conditions are those of ``views_lib.tcl``, with the port delays at zero
and the clock uncertainty taken out, since the model's arcs count neither:

.. code-block:: tcl

   set_input_delay 0 -clock core_clk [get_ports sw_valid]
   set_input_delay 0 -clock cfg_clk [get_ports {reg_addr[0]}]
   set_output_delay 0 -clock core_clk [get_ports {sw_credit_valid fmt_valid}]
   set_output_delay 0 -clock cfg_clk [get_ports {reg_rdata[0]}]
   set_load -pin_load 0.020 [get_ports {sw_credit_valid fmt_valid reg_rdata[0]}]
   set_propagated_clock [all_clocks]
   set_clock_latency -source 0 [all_clocks]
   set_clock_uncertainty 0 [all_clocks]
   unset_timing_derate

From the worst path of each edge (``find_timing_paths -rise_from`` and
``-fall_from``, ``-rise_to`` and ``-fall_to``), setup is the data arrival
less the required time plus one period, hold is the required time less the
arrival, and clock-to-output is the arrival at the port. The Liberty
figures are read from the ``.lib`` of each corner. Input arcs are scalar.
Output tables are interpolated linearly at 20 fF between the first two load
points (1 and 23.4 fF, and 1 and 93.6 fF for sw_credit_valid). Each session
took 13 s.

The same script on the views of run full-aab7ca4 at the slow corner gives
the STA column of :doc:`views_aab7ca4` to the picosecond (fmt_valid 3.756,
sw_credit_valid 4.389, sw_valid -2.350 and 2.458 ns).

Model against the block
-----------------------

The worse of rise and fall is given, in ns, with the clock at the port.

================  =====================  ================  ================  ================
port              quantity               slow, lib / STA   typ, lib / STA    fast, lib / STA
================  =====================  ================  ================  ================
sw_valid          setup to core_clk      -2.164 / -2.164   -1.411 / -1.411   -1.017 / -1.017
sw_valid          hold to core_clk       2.272 / 2.272     1.474 / 1.474     1.054 / 1.054
sw_credit_valid   core_clk to output     4.302 / 4.303     2.690 / 2.690     1.821 / 1.821
fmt_valid         core_clk to output     4.327 / 4.328     2.702 / 2.702     1.831 / 1.831
reg_addr[0]       setup to cfg_clk       -0.077 / -0.077   -0.067 / -0.067   -0.052 / -0.052
reg_addr[0]       hold to cfg_clk        0.207 / 0.207     0.146 / 0.146     0.089 / 0.089
reg_rdata[0]      cfg_clk to output      1.676 / 1.677     1.060 / 1.061     0.704 / 0.704
================  =====================  ================  ================  ================

No port differs by more than 5 ps. The largest difference is 1.0 ps
(fmt_valid, slow), and every output's model is the earlier by 0.1 to
1.0 ps. This is the linear interpolation between load points on a delay
that is not linear in load. At the table's own points (23.4 fF, and 93.6 fF
for sw_credit_valid, slow) STA gives the table values to 0.1 ps. The input
arcs agree to 0.1 ps.

The same ports in sign-off's own timing of run full-5650bbd (source func
SDC, sign-off's extraction and derate), from ``sta.tsv`` in
``timing/func/<corner>``, as setup and hold slack in ns. The sw_valid
figure at slow matches ``setup.rpt`` (+0.4543).

================  ==================  ==================  ==================
port              slow                typ                 fast
================  ==================  ==================  ==================
sw_valid          +0.454, +0.913      +1.224, +0.512      +1.656, +0.280
sw_credit_valid   +1.622, +0.548      +1.933, +0.302      +2.093, +0.185
fmt_valid         +3.096, +0.625      +3.421, +0.346      +3.583, +0.215
reg_addr[0]       +22.543, +0.746     +23.010, +0.442     +23.269, +0.289
reg_rdata[0]      +23.191, +0.465     +23.412, +0.270     +23.542, +0.157
================  ==================  ==================  ==================

Against run full-aab7ca4
------------------------

Two ports moved by more than 0.1 ns at slow. Both changes lie in the
block, and the model follows them:

- sw_valid now passes through a hold buffer (hold15832,
  sg13g2_dlygate4sd3_1, 0.701 ns at slow) ahead of its input buffer, and
  its port net fell from 0.158 to 0.026 pF. Its sign-off setup slack fell
  from +0.665 to +0.454 ns, the worst func setup slack of the run. Why the
  buffer was inserted was not traced.
- fmt_valid rose from 3.756 to 4.328 ns. Its flop's clock arrives at
  3.475 ns against 3.143 (slow, under the model's conditions), and the
  flop's Q carries 0.056 pF against 0.018 pF, so clock-to-Q grew from 0.378
  to 0.546 ns.

Reading the netlist view
------------------------

The SPEF declares ``|`` as its divider because instance names hold a slash.
A session on the database sets its path divider to ``|`` around
``read_spef`` (``views_lib.tcl``, sign-off). On ``baldachin_sfb.v`` the same
setting loses 5,771 nets and 4,025 instances, every name holding a slash
(the SRAM wrappers and schedule tables), besides the 159 antenna diodes:
46,903 STA-1650 and 11,917 STA-1648 warnings in OpenSTA at each corner.
OpenROAD (``read_lef``, ``read_verilog``, ``link_design``) reports the same
names missing. With the divider left at ``/`` the only names not found are
the 159 antenna diodes, which the netlist view does not contain (611 and
159 warnings). The five ports gave the same figures either way, since none
of their nets holds a slash. The figures above come from the sessions with
the divider left at ``/``. The SPEF bullet of the integration notes, which
asks for ``|``, holds for a database read and not for the netlist view.

Not checked
-----------

- The LEF abstract was not read again.
- The views were not used in a level above.
- One port of each interface was compared, not every port, and only at
  20 fF.
- The SDC views and the clock insertion delay of :doc:`views_aab7ca4` were
  not measured again, and the shift SDC was not read.
