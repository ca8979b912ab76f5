source [file join [file dirname [info script]] cts_sram_branch.tcl]

# LONG CLOCK WIRES
# After legalisation the tree builder left trunk nets of up to 800 um with a
# register at their far end (0.44 ns of slew at the typical corner). Every
# clock wire longer than CLOCK_MAX_WIRE_UM gets buffers.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_UM)

# PORT BUDGETS FROM THE TREE
# The func SDC is read again with the tree in place, so every port delay
# counts from the register nearest the mean clock arrival. ORFS has unset
# SDC_FILE by now, hence FUNC_SDC.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# SRAM CLOCK EARLINESS
# Each macro's latest clock pin against the register mean, midway between
# early and late arrival, at every corner
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  set means [dict create]
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]
  }
  set least ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set worst ""
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        set early [expr {[dict get $means $clock] - [sta::time_sta_ui [dict get $times $corner]]}]
        if {$worst eq "" || $early < $worst} {
          set worst $early
        }
      }
    }
    if {$worst eq ""} {
      error "[$inst getName] has no clock pin reached by a clock"
    }
    puts [format "%-6s %-24s %.3f ns ahead of the register mean" $corner [$inst getName] $worst]
    if {$least eq "" || $worst < $least} {
      set least $worst
    }
  }
  puts [format "%s corner: every SRAM clock pin at least %.3f ns ahead of the register mean" $corner $least]
}

# TIMING REPAIR
# Slew and load first, then setup and hold at every corner in CORNERS
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "%s corner after repair: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_tns
