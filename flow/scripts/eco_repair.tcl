# ROUTED DATABASE WITH EXTRACTED PARASITICS
# The repair before routing works from estimates, so slew, load and slack
# misses that only extraction shows are mended here, on the routed and
# filled database, with the same parasitics that sign-off reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
sta::set_path_divider |
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
sta::set_path_divider /

proc report_state {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s corner: worst setup slack %.3f ns, worst hold slack %.3f ns" $when $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -violators
}
report_state "before the ECO"

# REPAIR
# Cells that are new, resized or moved lose the wires of all their nets,
# which the router then builds again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTING AND FILL
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas -iterations $::env(ANTENNA_REPAIR_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN_PCT)
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
