# ECO ROUND ON EXTRACTED PARASITICS
# One round a process, as in the release's own ECO: extract what the last
# step routed, and either repair slew, load, fanout and hold with new
# buffers only and route again, or fill and write the result. Start cells
# are dont-touch and locked, so none is resized, removed or moved.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set stage [expr {$round == 1 ? "5_eco1_patch" : "5_eco1_round_$round"}]
load_design $stage.odb 5_eco1_patch.sdc
set block [ord::get_db_block]
set scripts $::env(RELEASE_SCRIPTS)
source $scripts/set_rc.tcl

set start [dict create]
set list [open $::env(ECO_START_LIST)]
while {[gets $list line] >= 0} {
  lassign $line name x y master
  dict set start $name [list $x $y $master]
}
close $list

proc extract {round stage} {
  set ::env(VIEWS_DIR) $::env(ECO_SPEF_DIR)/round_$round
  set ::env(SPEF_STAGE) $stage
  file mkdir $::env(VIEWS_DIR)/work
  exec {*}$::env(OPENROAD_CMD) -no_splash $::scripts/views_spef.tcl >@ stdout 2>@ stderr
}

proc load_mode {mode} {
  sta::clear_sta
  estimate_parasitics -placement
  sta::set_path_divider |
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
  }
  sta::set_path_divider /
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  set ::clock_tree_built 1
  source [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
  set_propagated_clock [all_clocks]
}

proc slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc print_slack {label mode} {
  set misses 0
  foreach corner $::env(CORNERS) {
    set setup [slack $corner max]
    set hold [slack $corner min]
    puts [format "ECO1 %s, %s, %s corner: setup %.3f ns, hold %.3f ns" $label $mode $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr misses
    }
  }
  return $misses
}

proc electrical {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {\(VIOLATED\)$} $line]} {
      incr count
    }
  }
  puts $text
  puts "ECO1 $label: $count pins over slew, capacitance or fanout"
  return $count
}

source [file join [file dirname [info script]] eco_guard.tcl]

# ROUND
extract $round $stage
load_mode func
set misses [electrical "round $round, extracted"]
incr misses [print_slack "round $round, extracted" func]
load_mode shift
incr misses [print_slack "round $round, extracted" shift]

if {$misses && $round <= $::env(ECO_ROUNDS)} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  eco_repair $start 2

  set status [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst isPlaced]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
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
  puts "ECO1: round $round, [dict size $touched] nets to route again"
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {[set antennas [check_antennas]]} {
    if {[incr antenna_rounds] > $::env(ANTENNA_REPAIR_ITERATIONS)} {
      puts "ECO1 WARNING: $antennas nets still break an antenna rule"
      break
    }
    repair_antennas -iterations $::env(ANTENNA_REPAIR_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN_PCT)
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    error "ECO1: round $round leaves unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_eco1_round_[expr {$round + 1}].odb
} else {
  if {$misses} {
    puts "ECO1 WARNING: after $::env(ECO_ROUNDS) rounds the extraction still shows $misses misses; written for sign-off to judge"
  } else {
    puts "ECO1: round $round extraction shows nothing over"
  }
  # The release's fill cells return wherever no new or resized cell stands,
  # and new fill closes the gaps that are left.
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set dropped {}
  set list [open $::env(ECO_FILL_LIST)]
  while {[gets $list line] >= 0} {
    lassign $line name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  close $list
  set dropped_file [open $::env(ECO_FILL_DROPPED) w]
  puts $dropped_file [join $dropped \n]
  close $dropped_file
  puts "ECO1: $restored fill cells of the release restored, [llength $dropped] give way to new cells"
  filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_eco1_antennas.log]
  if {$antennas} {
    error "ECO1: $antennas nets break an antenna rule after fill"
  }
  set moved 0
  dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lrange $place 0 1]} {
      incr moved
    }
  }
  if {$moved} {
    error "ECO1: $moved start cells have moved"
  }
  estimate_parasitics -placement
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}
