# FUNCTIONAL PATCH ON THE RELEASED DATABASE
# Reads the release's final database, copies in the fan-in cones that
# cone_patch.py took from the patched synthesis, removes the gates left
# without loads, places the new cells beside their loads with every start
# cell locked, joins new flops to the clock, reset, scan enable and scan
# chains, and routes what changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc odb_name {name} {
  string map {"\[" "\\\[" "\]" "\\\]"} $name
}

proc note {text} {
  puts "ECO1: $text"
  puts $::report $text
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "ECO1: no cell $name in the libraries"
  }
  return $master
}

# START STATE
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
}
note "start: [dict size $start_place] cells"

# Fill cells go for now and come back where no new cell stands
set fill_list [open $::env(ECO_FILL_LIST) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    puts $fill_list [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $fill_list
remove_fillers
global_route -start_incremental

# REGISTERS
# A register of the patched synthesis that the release lacks is created as
# its scan twin. One that the release has keeps its cell and place and only
# loses its data connection.
set new_cells {}
set net_map [dict create]
set created_regs [dict create]
set changed_regs {}
set cut_nets {}
set start_registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set start_registers [lindex [split [$inst getName] \$] 0] [$inst getName]
  }
}
foreach entry $eco_registers {
  lassign $entry name cell pins
  set inst [$block findInst [odb_name $name]]
  set base [odb_name [lindex [split $name \$] 0]]
  if {$inst eq "NULL" && [dict exists $start_registers $base]} {
    error "ECO1: $name is [dict get $start_registers $base] in the database"
  }
  if {$inst eq "NULL"} {
    set scan_cell [regsub {^sg13g2_df} $cell sg13g2_sdf]
    set inst [odb::dbInst_create $block [find_master $scan_cell] [odb_name $name]]
    lappend new_cells $inst
    dict set created_regs $name $inst
    dict for {pin net} $pins {
      if {$pin eq "Q" && $net ne ""} {
        set odb_net [odb::dbNet_create $block [odb_name eco1.$net]]
        [$inst findITerm Q] connect $odb_net
        dict set net_map $net $odb_net
      }
    }
  } else {
    lappend changed_regs $inst
    foreach pin [dict keys $pins] {
      if {$pin in {CLK RESET_B Q Q_N}} continue
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend cut_nets [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}
note "registers: [dict size $created_regs] new, [llength $changed_regs] with a new data cone"

# CONE INPUTS
# Each input of a cone is the output of a register, clock gate, macro or
# port, all of which keep their names in the release's database.
proc source_net {source} {
  lassign $source kind name pin
  switch $kind {
    pin {
      if {[dict exists $::created_regs $name]} {
        set inst [dict get $::created_regs $name]
      } else {
        set inst [$::block findInst [odb_name $name]]
      }
      if {$inst eq "NULL"} {
        error "ECO1: cone input cell $name not found in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO1: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [odb_name eco1.$name.$pin]]
        $iterm connect $net
      }
      return $net
    }
    net {
      set net [$::block findNet [odb_name $name]]
      if {$net eq "NULL"} {
        error "ECO1: cone input net $name not found in the database"
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm [odb_name $name]]
      if {$bterm eq "NULL"} {
        error "ECO1: port $name not found"
      }
      return [$bterm getNet]
    }
    default {
      error "ECO1: cone input of kind $kind is not handled"
    }
  }
}

foreach entry $eco_inputs {
  lassign $entry net kind name pin
  if {[dict exists $net_map $net]} continue
  dict set net_map $net [source_net [list $kind $name $pin]]
}

# CONE CELLS
set cone_count 0
foreach entry $eco_cells {
  lassign $entry name cell pins
  set inst [odb::dbInst_create $block [find_master $cell] [odb_name eco1.$name]]
  lappend new_cells $inst
  incr cone_count
  dict for {pin net} $pins {
    if {$net eq ""} continue
    if {![dict exists $net_map $net]} {
      dict set net_map $net [odb::dbNet_create $block [odb_name eco1.$net]]
    }
    [$inst findITerm $pin] connect [dict get $net_map $net]
  }
}

# Data pins of the registers
foreach entry $eco_registers {
  lassign $entry name cell pins
  set inst [expr {[dict exists $created_regs $name] ? [dict get $created_regs $name] : [$block findInst [odb_name $name]]}]
  dict for {pin net} $pins {
    if {$pin in {CLK RESET_B Q Q_N} || $net eq ""} continue
    if {![dict exists $net_map $net]} {
      error "ECO1: data net $net of $name is neither a cone output nor a cone input"
    }
    [$inst findITerm $pin] connect [dict get $net_map $net]
  }
}
note "cone cells: $cone_count"

# DEAD GATES
# Starting from the nets that the changed registers left, every cell whose
# outputs drive nothing but antenna diodes goes, then the cells behind it.
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

set removed {}
set removed_masters [dict create]
set queue $cut_nets
set touched_nets [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[live_loads $net] > 0} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]] > 0} {
      set busy 1
    }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  dict incr removed_masters [$master getName]
  odb::dbInst_destroy $inst
  foreach diode [$net getITerms] {
    lappend removed "[[$diode getInst] getName]"
    odb::dbInst_destroy [$diode getInst]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    dict set touched_nets [$input getName] 1
    lappend queue $input
  }
}
note "removed without loads: [llength $removed] cells ([lsort [dict keys $removed_masters]])"
foreach name [lsort $removed] {
  puts $report "removed $name"
}

# PLACEMENT TARGETS
# Each new cell starts at the middle of the start cells on its nets, and
# new cells that only meet other new cells follow them, a few sweeps over.
proc net_anchor {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} continue
    if {[dict exists $::target [$inst getName]]} {
      lappend points [dict get $::target [$inst getName]]
    } elseif {[$inst isPlaced]} {
      lappend points [center $inst]
    }
  }
  return $points
}

set core [$block getCoreArea]
set target [dict create]
foreach inst $new_cells {
  dict set target [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set sweep 0} {$sweep < 30} {incr sweep} {
  foreach inst $new_cells {
    set xs 0
    set ys 0
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      foreach point [net_anchor $net $inst] {
        incr xs [lindex $point 0]
        incr ys [lindex $point 1]
        incr n
      }
    }
    if {$n} {
      dict set target [$inst getName] [list [expr {$xs / $n}] [expr {$ys / $n}]]
    }
  }
}

# CLOCK LEAVES
# A new flop joins the nearest leaf of its clock that has room under the
# fanout limit, and is placed among that leaf's sinks. The leaf nets are
# found by walking the tree from the clock's source through buffers.
set max_fanout 8
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# A new flop counts at its target: it is not placed yet, and its location
# (the origin) pulled the middle of a leaf towards the core's corner, so that
# later flops joined that leaf far from its other sinks (run eco1-dev: two
# clock pins at 165 ps against the 150 ps limit at typ).
proc sinks {net pin_name} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin_name} {
      set inst [$iterm getInst]
      if {[dict exists $::target [$inst getName]]} {
        lappend points [dict get $::target [$inst getName]]
      } else {
        lappend points [center $inst]
      }
    }
  }
  return $points
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A clock leaf drives only the clock pins of registers and SRAMs: no further
# buffer of the tree and no clock gate, whose net is a trunk of the tree.
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ni {CLK A_CLK B_CLK}} {
      return 0
    }
    if {[string match "*lgcp*" [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc nearest_net {nets point pin_name {type ""}} {
  set best ""
  foreach net $nets {
    if {$type ne "" && ([$net getSigType] ne $type || ![is_leaf $net])} continue
    set points [sinks $net $pin_name]
    if {![llength $points] || [loads $net] >= $::max_fanout} continue
    set xs 0
    set ys 0
    foreach p $points {
      incr xs [lindex $p 0]
      incr ys [lindex $p 1]
    }
    set middle [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
    set d [distance $middle $point]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
      set best_middle $middle
    }
  }
  if {$best eq ""} {
    error "ECO1: no net with room found for a $pin_name pin"
  }
  return [list $best $best_middle]
}

set control_source [dict create]
foreach entry $eco_controls {
  lassign $entry net kind name pin cell
  dict set control_source $net [list $kind $name $pin $cell]
}

set clock_sinks {}
set tree_cache [dict create]
foreach entry $eco_registers {
  lassign $entry name cell pins
  if {![dict exists $created_regs $name]} continue
  set inst [dict get $created_regs $name]
  set clock_net [dict get $pins CLK]
  if {![dict exists $tree_cache $clock_net]} {
    dict set tree_cache $clock_net [tree_nets [source_net [lrange [dict get $control_source $clock_net] 0 2]]]
  }
  lassign [nearest_net [dict get $tree_cache $clock_net] [dict get $target [$inst getName]] CLK CLOCK] leaf middle
  [$inst findITerm CLK] connect $leaf
  dict set target [$inst getName] $middle
  lappend clock_sinks $name
  set xs {}
  set ys {}
  foreach point [sinks $leaf CLK] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  note "clock: $name on [$leaf getName] ([loads $leaf] loads, sinks within [format %.1f $span] um half perimeter)"
}

# LEGALISATION
# Start cells are locked, so only the new cells move to free sites.
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $target [$inst getName]]} {
    lassign [dict get $target [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  } else {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement -verbose

set moved 0
dict for {name place} $start_place {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match FILLER_* $name]} continue
  if {[lrange $place 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "ECO1: $moved start cells moved in legalisation"
}
set start_list [open $::env(ECO_START_LIST) w]
foreach inst [$block getInsts] {
  if {[dict exists $start_place [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $start_list [list [$inst getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
}
close $start_list

# RESET AND SCAN ENABLE
# New flops take the branch of the reset tree and of the scan enable tree
# nearest to them. A branch is found from any start flop on the same net of
# the patched synthesis.
proc branch_nets {pin_name} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::target [$inst getName]]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return [dict values $nets]
}

set scan_enable_nets [branch_nets SCE]
set reset_candidates [dict create]
foreach entry $eco_registers {
  lassign $entry name cell pins
  if {![dict exists $created_regs $name]} continue
  set inst [dict get $created_regs $name]
  set reset_net [dict get $pins RESET_B]
  if {![dict exists $reset_candidates $reset_net]} {
    set nets [dict create]
    foreach other [dict get $eco_reset_peers $reset_net] {
      set peer [$block findInst [odb_name $other]]
      if {$peer eq "NULL" || [set iterm [$peer findITerm RESET_B]] eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      dict set nets [$net getName] $net
    }
    if {![dict size $nets]} {
      error "ECO1: no start flop shares the reset net $reset_net"
    }
    dict set reset_candidates $reset_net [dict values $nets]
  }
  set here [center $inst]
  lassign [nearest_net [dict get $reset_candidates $reset_net] $here RESET_B] net
  [$inst findITerm RESET_B] connect $net
  lassign [nearest_net $scan_enable_nets $here SCE] net
  [$inst findITerm SCE] connect $net
}

# SCAN CHAINS
# A new flop goes into the chain ahead of the nearest start flop on the
# core_clk tree whose scan input also comes from the core_clk tree, so each
# chain keeps one run a clock domain. No chain takes more than its share of
# the new flops, which keeps them balanced.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(s?lgcp|buf|dlygate)} $master]} {
      set net [[$cell findITerm [expr {[string match "*lgcp*" $master] ? "CLK" : "A"}]] getNet]
    } else {
      return [$cell getName]
    }
  }
  return ""
}

# The flop or port that feeds a scan input, through buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list flop $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Chains from their scan-in ports. The next flop of a chain is the one
# whose scan input the net reaches, directly or through buffers.
proc scan_next {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set next [scan_next $output [expr {$depth - 1}]]
    if {$next ne "NULL"} {
      return $next
    }
  }
  return NULL
}

set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^test_scan_in} [$bterm getName]]} continue
  set chain [$bterm getName]
  set count 0
  set net [$bterm getNet]
  while {$net ne "NULL" && $count < 100000} {
    set next [scan_next $net 4]
    if {$next eq "NULL" || [dict exists $chain_of [$next getName]]} break
    dict set chain_of [$next getName] $chain
    incr count
    set net [[$next findITerm Q] getNet]
  }
  dict set chain_length $chain $count
}
set chains [dict keys $chain_length]
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  error "ECO1: [llength $chains] scan chains traced, $::env(SCAN_CHAINS) expected"
}
note "chains before: [dict values $chain_length]"

set share [expr {int(ceil([dict size $created_regs] / double([llength $chains])))}]
set added [dict create]
foreach chain $chains {
  dict set added $chain 0
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $target [$inst getName]] || ![dict exists $chain_of [$inst getName]]} continue
  if {[clock_root $inst] ne "core_clk"} continue
  set source [scan_source [$inst findITerm SCD]]
  if {[lindex $source 0] ne "flop" || [clock_root [lindex $source 1]] ne "core_clk"} continue
  lappend core_flops $inst
}
# A flop between two neighbours on its own clock leaf adds no skew to the
# shift path, so other positions count as a millimetre further away.
set leaf_penalty [expr {1000 * $dbu}]
foreach name [dict keys $created_regs] {
  set inst [dict get $created_regs $name]
  set here [center $inst]
  set clock [[$inst findITerm CLK] getNet]
  set best ""
  foreach flop $core_flops {
    set chain [dict get $chain_of [$flop getName]]
    if {[dict get $added $chain] >= $share} continue
    set d [distance [center $flop] $here]
    set previous [lindex [scan_source [$flop findITerm SCD]] 1]
    foreach neighbour [list $flop $previous] {
      if {[[$neighbour findITerm CLK] getNet] ne $clock} {
        incr d $leaf_penalty
      }
    }
    if {$best eq "" || $d < $best_distance} {
      set best $flop
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "ECO1: no chain position left for $name"
  }
  set chain [dict get $chain_of [$best getName]]
  set scan_in [$best findITerm SCD]
  set previous [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $previous
  $scan_in connect [[$inst findITerm Q] getNet]
  dict set chain_of [$inst getName] $chain
  dict incr added $chain
  dict incr chain_length $chain
  lappend core_flops $inst
  note "scan: $name ahead of [$best getName] in $chain"
}
note "chains after: [dict values $chain_length]"

# REPAIR BEFORE ROUTING
# Slew, load, setup and hold of the new logic are repaired on estimates
# first, with buffers only, so that the rounds on extracted parasitics have
# little left to do. Hold is repaired in func and in shift.
source $::env(RELEASE_SCRIPTS)/set_rc.tcl
proc load_mode {mode} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  set ::clock_tree_built 1
  source [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] eco_guard.tcl]
eco_repair $start_place 3
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_place [$inst getName]] && [$inst isPlaced]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name] && [lrange [dict get $start_place $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "ECO1: $moved start cells moved in the repair"
}
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $start_place [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend repaired $inst
  }
}
note "repair before routing: [llength $repaired] buffers"

# ROUTING
# Every net with a new or removed pin loses its wires and is routed again.
set reroute [dict create]
foreach inst [concat $new_cells $repaired] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set reroute $name $net
  }
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets to route: [dict size $reroute]"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco1_patch_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
set antenna_rounds 0
while {[set antennas [check_antennas]]} {
  if {[incr antenna_rounds] > $::env(ANTENNA_REPAIR_ITERATIONS)} {
    note "WARNING: $antennas nets still break an antenna rule"
    break
  }
  repair_antennas -iterations $::env(ANTENNA_REPAIR_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN_PCT)
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  error "ECO1: unrouted nets after the patch"
}
close $report
orfs_write_db $::env(RESULTS_DIR)/5_eco1_patch.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco1_patch.sdc
