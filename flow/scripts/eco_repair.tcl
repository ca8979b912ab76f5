# ROUTED DATABASE WITH EXTRACTED PARASITICS
# The repair before routing works from estimates, so slew, load and slack
# misses that only extraction shows are mended here, on the routed and filled
# database, with the parasitics that sign-off extracts. Each round runs in a
# process of its own (ECO_ROUND), extracts what the round before it routed,
# and either repairs and routes again, writing the next round's database, or
# finds nothing over and writes the ECO's result. A router run later in a
# session that has already routed once crashed in pin access, hence one
# round a process.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set stage [expr {$round == 1 ? "5_3_fillcell" : "5_4_eco_round_$round"}]
load_design $stage.odb 5_route.sdc
set block [ord::get_db_block]
set scripts [file dirname [info script]]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1

# Nets that a round makes or changes have no extracted parasitics until the
# next extraction. They take the scaled estimates of set_rc.tcl. With none at
# all the resizer sees pin load only (run full-aab7ca4 left 405 fF on a buffer
# that its ECO had sized that way).
source $scripts/set_rc.tcl

# Extraction runs in a process of its own on the written database, because
# extract_parasitics reorders the wires that it reads, and the router then
# refuses the non-orthogonal jogs that this leaves at the pins.
proc extract {round stage} {
  set ::env(VIEWS_DIR) $::env(ECO_SPEF_DIR)/round_$round
  set ::env(SPEF_STAGE) $stage
  file mkdir $::env(VIEWS_DIR)/work
  exec {*}$::env(OPENROAD_CMD) -no_splash $::scripts/views_spef.tcl >@ stdout 2>@ stderr
}

# One SDC at a time: the constraints and parasitics are cleared, every net
# is estimated, the extracted nets are read over the estimates, and then the
# mode's SDC is sourced, so that its port budgets count from the extracted
# clock tree.
proc load_mode {mode} {
  sta::clear_sta
  estimate_parasitics -placement
  sta::set_path_divider |
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
  }
  sta::set_path_divider /
  # The port budget helper keeps its own record of the input delays that it
  # set from a reference pin, and clear_sta has just removed them.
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
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s, %s, %s corner: setup %.3f ns, hold %.3f ns" $label $mode $corner \
      [slack $corner max] [slack $corner min]]
  }
}

# SRAM INPUTS
# Every input of a macro but its clocks, with the worst slew check on its net
# over all corners. A net counts as weak when its slack is less than the
# slew margin of the repair (SLEW_MARGIN, percent of the limit).
proc weak_sram_nets {} {
  set ::unchecked_sram_nets 0
  set margin [expr {$::env(SLEW_MARGIN) / 100.0}]
  set weak {}
  set seen [dict create]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      sta::redirect_string_begin
      report_check_types -max_slew -net $net -digits 4
      set text [sta::redirect_string_end]
      if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> where limit slew over]} {
        if {[string trim $text] ne ""} {
          error "slew check of net [get_full_name $net] not read:\n$text"
        }
        incr ::unchecked_sram_nets
        continue
      }
      if {$over < $margin * $limit} {
        lappend weak [list $net $pin $limit $slew]
      }
    }
  }
  if {$::unchecked_sram_nets} {
    puts "ECO: $::unchecked_sram_nets SRAM input nets have no slew check (constant or undriven)"
  }
  return $weak
}

# A driver within reach of the pin is sized up, a far one gets a buffer just
# beyond the halo on the pin's side, so that the long wire ends on a buffer
# input and the pin sees a short one.
set sram_reach_um 60
set sram_buffer sg13g2_buf_4
proc drive_sram_inputs {weak} {
  set dbu [$::block getDbUnitsPerMicron]
  set offset [expr {round($::env(SRAM_CLOCK_LOCAL_OFFSET_UM) * $dbu)}]
  set sized 0
  set buffered 0
  set resize {}
  foreach item $weak {
    lassign $item net pin limit slew
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "ECO: [get_full_name $pin] has no single driving cell, left alone"
      continue
    }
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    set master [$driver_inst getMaster]
    set macro [sta::sta_to_db_inst [$pin instance]]
    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$driver_inst getLocation] driver_x driver_y
    set reach [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]

    set larger ""
    if {$reach <= $::sram_reach_um && [regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} {
      foreach cell [get_lib_cells -quiet ${family}_*] {
        set name [get_name $cell]
        if {![regexp {_(\d+)$} $name -> size] || $size <= $drive || $name in $::env(DONT_USE_CELLS)} continue
        if {$larger eq "" || $size < $larger_size} {
          set larger $name
          set larger_size $size
        }
      }
    }
    if {$larger ne ""} {
      lappend resize [list [$driver instance] $larger [format "ECO: %s %.3f ns (limit %.4f), driver %s %s -> %s" \
        [get_full_name $pin] $slew $limit [$driver_inst getName] [$master getName] $larger]]
      continue
    }

    set box [$macro getBBox]
    set sides [list \
      [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $offset}]] \
      [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $offset}]] \
      [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $offset}] $pin_y] \
      [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $offset}] $pin_y]]
    set nearest ""
    foreach {gap place} $sides {
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
        set spot $place
      }
    }
    lassign $spot x y
    insert_buffer -buffer_cell $::sram_buffer -load_pins $pin -buffer_name eco_sram \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr buffered
    puts [format "ECO: %s %.3f ns (limit %.4f), driver %s %.0f um away, buffer beside the pin" \
      [get_full_name $pin] $slew $limit [$driver_inst getName] $reach]
  }
  # Drivers are resized after every buffer is in: insert_buffer after a
  # replace_cell stopped the round with EST-0104 (inconsistent parasitics
  # state, run full-94d1f14).
  foreach item $resize {
    lassign $item instance cell message
    replace_cell $instance $cell
    incr sized
    puts $message
  }
  puts "ECO: SRAM inputs, $sized drivers sized up, $buffered buffers beside the pins"
}

# FIGURES OF A ROUND
# Pins over their slew, capacitance and fanout limits, read from the
# report. Antenna diodes count as load but not as fanout, as in sign-off.
proc fanout_without_diodes {name} {
  set iterm [$::block findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    error "fanout of $name not found"
  }
  set loads [llength [$net getBTerms]]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return $loads
}

proc figures {label} {
  set weak [weak_sram_nets]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
  set text [sta::redirect_string_end]
  set counts [dict create slew 0 capacitance 0 fanout 0 diode_fanout 0 setup 0 hold 0 sram [llength $weak] fanout_pins {}]
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} continue
    if {![regexp {^(\S+)\s+(\S+)\s.*\(VIOLATED\)$} $line -> name limit]} continue
    if {$check eq "fanout" && [fanout_without_diodes $name] <= $limit} {
      dict incr counts diode_fanout
      continue
    }
    dict incr counts $check
    if {$check eq "fanout"} {
      dict lappend counts fanout_pins [list $name $limit]
    }
  }
  foreach corner $::env(CORNERS) {
    if {[slack $corner max] < 0} { dict incr counts setup }
    if {[slack $corner min] < 0} { dict incr counts hold }
  }
  puts $text
  puts [format "ECO %s: %d pins over slew, %d over capacitance, %d over fanout (%d more with diodes counted), %d SRAM input nets within the slew margin" \
    $label [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout] \
    [dict get $counts diode_fanout] [dict get $counts sram]]
  print_slack $label func
  dict set counts weak $weak
  return $counts
}

# CLOCK FANOUT
# The tree builder puts no buffer on an H-tree level whose segment is shorter
# than its buffer distance, so the buffer above such levels drives all their
# branches (16 on u_ingress.status_clk in run full-b5b9a11), and design
# repair leaves clock nets alone. A clock buffer over its fanout limit gets
# copies of itself on its own input net, each driving one group of its loads
# that lie together, placed at that group's centre. Every load so keeps its
# depth in the tree. Antenna diodes stay on the first net.
proc split_clock_fanout {pins} {
  set changed {}
  foreach item $pins {
    lassign $item name limit
    set driver [$::block findITerm [string map {[ \\[ ] \\]} $name]]
    if {$driver eq "NULL" || [set net [$driver getNet]] eq "NULL"} {
      error "fanout of $name not found"
    }
    if {[$net getSigType] ne "CLOCK"} continue
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $inputs] != 1 || [llength [$net getBTerms]]} {
      error "clock net [$net getName] over its fanout is not driven by a buffer"
    }
    set input [lindex $inputs 0]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set count [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $count - 1) / $count}]

    # The group nearest the buffer stays on it
    lassign [$inst getLocation] driver_x driver_y
    set groups {}
    set nearest ""
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set center_x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
      set center_y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
      set distance [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set kept [llength $groups]
      }
      lappend groups [list $group $center_x $center_y]
    }
    set copies 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $kept} continue
      lassign [lindex $groups $index] group center_x center_y
      incr copies
      set copy_name "[$inst getName]_split_$copies"
      set copy [odb::dbInst_create $::block [$inst getMaster] $copy_name]
      set copy_net [odb::dbNet_create $::block "[$net getName]_split_$copies"]
      $copy_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $center_x $center_y
      $copy setPlacementStatus PLACED
      lappend changed $copy_net
    }
    lappend changed $net
    puts "ECO: [$inst getName] drove [llength $loads] clock loads (limit $limit), now split over [expr {$copies + 1}] buffers"
  }
  return $changed
}

# REBUFFER CHAINS
# Setup repair can leave buffers in series on a side branch, each driving
# only the next. All but the first of such a chain go. Buffers that design
# repair strings along a long wire are kept.
proc remove_chains {before} {
  set chained {}
  foreach inst [$::block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match rebuffer* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {![dict exists $before [$next getName]] && [string match rebuffer* [$next getName]]} {
      lappend chained [$next getName]
    }
  }
  puts "ECO: [llength $chained] buffers in rebuffer chains"
  if {[llength $chained]} {
    puts "ECO: removed [lsort $chained]"
    remove_buffers [get_cells $chained]
  }
}

# ROUND
set max_rounds $::env(ECO_ROUNDS)
set shift_hold $::env(ECO_SHIFT_HOLD)
set round_start [clock seconds]
extract $round $stage
load_mode func
set counts [figures "round $round, extracted"]
set violations [expr {[dict get $counts slew] + [dict get $counts capacitance] + [dict get $counts fanout] \
  + [dict get $counts setup] + [dict get $counts hold]}]
if {$shift_hold} {
  load_mode shift
  print_slack "round $round, extracted" shift
  load_mode func
}
set repair [expr {$violations > 0 || [dict get $counts sram] > 0}]
if {!$repair} {
  puts "ECO: round $round extraction shows nothing over"
} elseif {$round > $max_rounds} {
  # What is still over after the last round goes on to sign-off, which
  # judges it, rather than stopping the flow before the GDS and the views.
  if {$violations} {
    puts "ECO WARNING: after $max_rounds rounds the extraction still shows [dict remove $counts weak diode_fanout fanout_pins] (pins or corners over); written for sign-off to judge"
  } else {
    puts "ECO: after $max_rounds rounds [dict get $counts sram] SRAM input nets are still within the slew margin, none over the limit"
  }
  set repair 0
}

if {$repair} {
  # Repair
  # Cells that are new, resized or moved lose the wires of all their nets,
  # which the router then builds again.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  set clock_nets [split_clock_fanout [dict get $counts fanout_pins]]
  set weak [dict get $counts weak]
  if {[llength $clock_nets]} {
    # The split edits the netlist under the extracted parasitics, and the
    # resizer's next buffer insertion then stopped with EST-0104
    # (inconsistent parasitics state), so the mode is loaded again.
    load_mode func
    set weak [weak_sram_nets]
  }
  drive_sram_inputs $weak
  repair_design_helper
  repair_timing_helper -setup
  remove_chains $before
  repair_timing_helper -hold
  print_slack "round $round, repaired" func

  # Hold in scan shift, then func timed again
  if {$shift_hold} {
    load_mode shift
    print_slack "round $round, before shift hold repair" shift
    repair_timing_helper -hold
    print_slack "round $round, after shift hold repair" shift
    load_mode func
    print_slack "round $round, after shift hold repair" func
  }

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
  foreach net $clock_nets {
    dict set touched [$net getName] $net
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: round $round, [dict size $touched] nets to route again"
  global_route -end_incremental
  set repair_end [clock seconds]

  # Routing, then antennas until clean
  # Diodes go in after the last routing of the round, and every repair is
  # routed again, so that the check follows the last change to each net.
  # The repair keeps several iterations on detailed routes, against the
  # tool's advice (GRT-0121): with one, it adds no jumpers, and two nets of
  # round 2 stayed over after two repairs (run eco-aab7ca4).
  detailed_route {*}$route_args
  set route_end [clock seconds]
  set antenna_rounds 0
  while {[set antennas [check_antennas]]} {
    if {[incr antenna_rounds] > $::env(ANTENNA_REPAIR_ITERATIONS)} {
      puts "ECO WARNING: $antennas nets still break an antenna rule after $::env(ANTENNA_REPAIR_ITERATIONS) repairs; left for sign-off to judge"
      break
    }
    repair_antennas -iterations $::env(ANTENNA_REPAIR_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN_PCT)
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    error "ECO: round $round leaves unrouted nets"
  }
  set round_end [clock seconds]
  puts [format "ECO: round %d took %d s: extraction and repair %d s, detailed route %d s, antennas %d s (%d repairs)" \
    $round [expr {$round_end - $round_start}] [expr {$repair_end - $round_start}] \
    [expr {$route_end - $repair_end}] [expr {$round_end - $route_end}] $antenna_rounds]
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round_[expr {$round + 1}].odb
} else {
  # Fill and final checks
  # Fill and the supply connections go in last, and the antenna rules are
  # checked once more on what is written.
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
  if {$antennas} {
    error "ECO: $antennas nets break an antenna rule after fill"
  }
  puts "ECO: [expr {$round - 1}] rounds of repair, the last extraction [expr {[clock seconds] - $round_start}] s"

  estimate_parasitics -placement
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
}
