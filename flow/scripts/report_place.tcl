# PLACEMENT SUMMARY
# Run by ORFS's run target. Times the placed database against the sign-off
# functional SDC (scan enable held), with placement parasitics and ideal clocks.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
unset -nocomplain ::env(SDC_SCAN_ENABLE)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 buffers 0 clock_gates 0 ties 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)} $name]} continue
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_s?df} $name]} { dict incr counts flops }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} { dict incr counts buffers }
  if {[regexp {^sg13g2_s?lgcp} $name]} { dict incr counts clock_gates }
  if {[regexp {^sg13g2_tie} $name]} { dict incr counts ties }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "placed standard cells %d (flops %d, buffers and inverters %d, clock gates %d, ties %d)" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts clock_gates] [dict get $counts ties]]
puts [format "cell area %.0f um2, macro area %.0f um2 (%d macros), core %.0f um2, utilisation %.1f%%" \
  $cell_area $macro_area [dict get $counts macros] $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# TIMING
foreach name {slow fast} {
  set scene [sta::find_scene $name]
  puts [format "%s corner: worst setup slack %.3f ns, worst hold slack %.3f ns" $name \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
report_tns -max -digits 3
puts "worst setup paths at the slow corner, ten a path group:"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format short
report_check_types -max_slew -max_capacitance -max_fanout -violators
