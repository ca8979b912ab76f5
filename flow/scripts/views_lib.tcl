# TIMING MODEL
# One corner a session, since with several loaded every model takes the slow
# clock-to-output. The driving cell comes out of the SDC, because
# write_timing_model would count it into every arc.
set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
sta::set_path_divider |
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
sta::set_path_divider /

set source [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_func.sdc]
set constraints $::env(VIEWS_DIR)/work/func_$corner.sdc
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

# No OCV derate in the model, since the level above applies its own
unset_timing_derate
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
