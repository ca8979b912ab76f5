# THE BLOCK'S TIMING UNDER THE MODEL'S CONDITIONS
# One corner a session, as the models are written (views_lib.tcl): the
# corner's cells, the view SPEF, the func view SDC without driving cells,
# propagated clocks with zero source latency, no derate. Clock uncertainty is
# set to zero, since a model holds none. For one port of each interface it
# writes what the Liberty model states, as the block's STA gives it:
#   input:  setup = period - setup slack, hold = - hold slack, with the
#           port's input delay set to 0 from its clock;
#   output: clock-to-output = latest arrival at the port with a 20 fF load.
# views_compare.py puts these beside the model's own values.
set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
sta::set_path_divider |
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
sta::set_path_divider /

set source [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_func.sdc]
set constraints $::env(VIEWS_DIR)/work/compare_$corner.sdc
set target [open $constraints w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $constraints

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate

# port clock kind
set ports {
  sw_valid        core_clk input
  sw_credit_valid core_clk output
  fmt_valid       core_clk output
  reg_addr[0]     cfg_clk  input
  reg_rdata[0]    cfg_clk  output
}

# The path ends of find_timing_paths live until its next call, so each one is
# read at once.
proc worst {what args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no path for find_timing_paths $args"
  }
  set end [lindex $ends 0]
  if {$what eq "slack"} {
    return [get_property $end slack]
  }
  return [get_property [lindex [get_property $end points] end] arrival]
}

set out [open $::env(VIEWS_DIR)/work/compare_$corner.tsv w]
foreach {name clock kind} $ports {
  set port [get_ports $name]
  if {$port eq ""} {
    error "no port $name"
  }
  set period [get_property [get_clocks $clock] period]
  if {$kind eq "input"} {
    set_input_delay 0 -clock $clock $port
    set setup [worst slack -from $port -path_delay max]
    set hold [worst slack -from $port -path_delay min]
    puts $out [format "%s\t%s\tsetup\t%.5f" $corner $name [expr {$period - $setup}]]
    puts $out [format "%s\t%s\thold\t%.5f" $corner $name [expr {-$hold}]]
  } else {
    set_load -pin_load 0.02 $port
    sta::set_path_divider |
    read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
    sta::set_path_divider /
    set arrival [worst arrival -to $port -path_delay max]
    puts $out [format "%s\t%s\tclock_to_output\t%.5f" $corner $name $arrival]
  }
}
close $out
puts "$corner: [expr {[llength $ports] / 3}] ports timed"
