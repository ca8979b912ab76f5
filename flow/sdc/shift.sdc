# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: the clock mux gives the cfg_clk domain core_clk, the reset
# synchronisers pass the pins through, and every scan flop takes SCD.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# The tester drives and samples every pin on core_clk, with 16 ns each way.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 16.0 $inputs
set_input_delay {*}$tester -min 0.0 $inputs
set_output_delay {*}$tester -max 16.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
