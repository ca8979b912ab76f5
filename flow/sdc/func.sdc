# CLOCKS
create_clock -name core_clk -period 7.518 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: the cfg_clk domain runs on cfg_clk through the clock mux,
# and the reset synchronisers are not bypassed.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan enable off. The flow leaves it free, so that the shift
# paths between scan flops get hold repair from the same SDC.
set scan_enable_free [expr {[info exists ::env(SDC_SCAN_ENABLE)] && $::env(SDC_SCAN_ENABLE) eq "free"}]
if {!$scan_enable_free} {
  set_case_analysis 0 [get_ports test_scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# West switch link
set west_inputs [get_ports -filter "direction == input" sw_*]
set west_outputs [get_ports -filter "direction == output" sw_*]
set_input_delay {*}$core_outside -max 4.9 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max 4.9 $west_outputs
set_output_delay {*}$core_outside -min 0.0 $west_outputs

# East formatter port
set east_outputs [get_ports fmt_*]
set_output_delay {*}$core_outside -max 3.4 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# South register port
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$cfg_outside -max 16.0 $reg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $reg_inputs
set_output_delay {*}$cfg_outside -max 16.0 $reg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $reg_outputs

# South scan outputs, with the budget of shift mode
set scan_outputs [get_ports test_scan_out*]
set_output_delay {*}$core_outside -max 16.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# The last flop of each chain also feeds functional logic, so its path to
# test_scan_out exists in this mode. Nothing samples the pin outside shift,
# and shift.sdc times it against the 40 ns clock. Only setup is cut, so hold
# is still checked.
set_false_path -setup -to $scan_outputs

# South scan inputs
if {$scan_enable_free} {
  set scan_inputs [get_ports {test_scan_in* test_scan_en}]
  set_input_delay {*}$core_outside -max 16.0 $scan_inputs
  set_input_delay {*}$core_outside -min 0.0 $scan_inputs
  # With scan enable free, as in the flow, scan data and the enable reach the
  # scan flops at the 7.5 ns clock, though their 16 ns budget belongs to the
  # 40 ns shift clock. Setup is cut and hold kept, so the flow repairs it.
  set_false_path -setup -from $scan_inputs
} else {
  # With scan enable held off, the scan inputs feed only the held scan
  # multiplexers, so they are bounded like the asynchronous inputs.
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports test_scan_in*]
  set_false_path -hold -from [get_ports test_scan_in*]
}

# CROSSINGS
# The register port hands held address, data and read data across with a
# synchronised request and acknowledge. Each direction is bounded to one
# core_clk period, and hold is cut because the handshake holds the data
# steady for at least two destination cycles.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# RESETS
# Both resets assert asynchronously and release through a two-flop
# synchroniser, so the pin is bounded to one core_clk period and its hold
# (removal) is cut.
set reset_pins [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 7.5 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
