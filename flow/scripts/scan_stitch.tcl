# SCAN CHAINS
# Stitched by location after global placement. Each chain covers one column of
# the core: up its west half and down its east half, so it starts and ends
# near the scan pins in the south window. A synchroniser's first stage is
# always followed by its own second stage, so no chain ends on it and it feeds
# no other flop. Each clock domain forms one run within a chain, which keeps
# the hops between the core_clk tree and the cfg_clk branch to two, and the
# run on the core_clk port ends the chain.

proc ::scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port or cell that starts a clock pin's tree, with the number of inversions
proc ::scan_clock_root {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [::scan_net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [list [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}] [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?lgcp|buf|dlygate)} $master]} {
      set input [expr {[string match "*lgcp*" $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] [expr {$inversions % 2}]]
    }
  }
  error "clock of [[$iterm getInst] getName] could not be traced"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" && ![$master isBlock]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_df} [$master getName]]} {
    error "[$inst getName] ([$master getName]) was not swapped for a scan flop"
  }
}
if {![llength $flops]} {
  error "no scan flops found"
}

# SYNCHRONISERS
# A first stage is a synchroniser flop whose Q drives the D of another one.
set synchroniser_flops [dict create]
foreach inst $flops {
  foreach pattern $::env(SCAN_SYNC_PATTERNS) {
    if {[string match $pattern [$inst getName]]} {
      dict set synchroniser_flops $inst 1
    }
  }
}
foreach pattern $::env(SCAN_SYNC_PATTERNS) {
  set matched 0
  dict for {inst -} $synchroniser_flops {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    error "synchroniser pattern $pattern matches no scan flop"
  }
}
set next_stage [dict create]
dict for {inst -} $synchroniser_flops {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} continue
  foreach load [$q_net getITerms] {
    set other [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $synchroniser_flops $other]} {
      dict set next_stage $inst $other
    }
  }
}

# SEGMENTS
# A segment is a first stage with the stages that follow it, or one flop.
set followers [dict create]
dict for {first second} $next_stage {
  dict set followers $second 1
}
set segments {}
foreach inst $flops {
  if {[dict exists $followers $inst]} continue
  set members [list $inst]
  set current $inst
  while {[dict exists $next_stage $current]} {
    set current [dict get $next_stage $current]
    lappend members $current
  }
  set box [$inst getBBox]
  lassign [::scan_clock_root [$inst findITerm CLK]] root inverted
  lappend segments [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    "$root/$inverted" $members]
}
set placed 0
foreach segment $segments {
  incr placed [llength [lindex $segment 3]]
}
if {$placed != [llength $flops]} {
  error "segments hold $placed flops of [llength $flops]"
}

# COLUMNS
# Equal flop counts per column, then west half up and east half down.
set target [expr {double([llength $flops]) / $chain_count}]
set columns [lrepeat $chain_count {}]
set count 0
foreach segment [lsort -real -index 0 $segments] {
  set column [expr {min($chain_count - 1, int(($count + [llength [lindex $segment 3]] / 2.0) / $target))}]
  lset columns $column [concat [lindex $columns $column] [list $segment]]
  incr count [llength [lindex $segment 3]]
}
set chains {}
foreach column $columns {
  set xs [lsort -real [lmap segment $column { lindex $segment 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach segment $column {
    if {[lindex $segment 0] < $middle} {
      lappend west $segment
    } else {
      lappend east $segment
    }
  }
  set ordered [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]]
  set domains {}
  foreach segment $ordered {
    if {[lindex $segment 2] ni $domains} {
      lappend domains [lindex $segment 2]
    }
  }

  # The core_clk run comes last, so every scan output is driven from the
  # core_clk tree and no cfg_clk flop reaches a port in either mode
  set core_run [lsearch -all -inline -exact $domains core_clk/0]
  set domains [concat [lsearch -all -inline -not -exact $domains core_clk/0] $core_run]
  set chain {}
  foreach domain $domains {
    foreach segment $ordered {
      if {[lindex $segment 2] eq $domain} {
        lappend chain {*}[lindex $segment 3]
      }
    }
  }
  lappend chains $chain
}

# BALANCE
set lengths [lmap chain $chains { llength $chain }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {100.0 * ($longest - $shortest) / $longest > $::env(SCAN_BALANCE_PCT)} {
  error "scan chains of $shortest to $longest flops are not balanced within $::env(SCAN_BALANCE_PCT)%"
}

# STITCHING
set enable_port [$block findBTerm test_scan_en]
if {$enable_port eq "NULL"} {
  error "port test_scan_en is missing"
}
set enable_net [$enable_port getNet]
foreach inst $flops {
  set pin [$inst findITerm SCE]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $enable_net
}

# PORT BUFFERS
# The flow buffers its ports before the chains exist, so the scan ports get
# their buffers here, each at its pin. The enable reaches the scan flops
# through the buffer that it already has.
proc ::scan_port_buffer {bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set name [regsub -all {[][]} [$bterm getName] _]
  set inst [odb::dbInst_create $block $master ${name}scan_buffer]
  set box [$bterm getBBox]
  $inst setLocation [$box xCenter] [$box yMax]
  $inst setPlacementStatus PLACED
  set port_net [$bterm getNet]
  set inner_net [odb::dbNet_create $block ${name}scan_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach pin [$port_net getITerms] {
      $pin disconnect
      $pin connect $inner_net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $inner_net
  } else {
    $bterm disconnect
    $bterm connect $inner_net
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $inner_net
  }
  return $inner_net
}

set enable_buffered ""
foreach pin [$enable_net getITerms] {
  set inst [$pin getInst]
  if {[string match "sg13g2_buf*" [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "A"} {
    set enable_buffered [[$inst findITerm X] getNet]
  }
}
if {$enable_buffered eq ""} {
  ::scan_port_buffer $enable_port
} else {
  foreach inst $flops {
    set pin [$inst findITerm SCE]
    $pin disconnect
    $pin connect $enable_buffered
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set in_port [$block findBTerm "test_scan_in\[$index\]"]
  set out_port [$block findBTerm "test_scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan port test_scan_in\[$index\] or test_scan_out\[$index\] is missing"
  }
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block "test_scan_in_$index"]
  }
  set previous [::scan_port_buffer $in_port]
  foreach inst [lindex $chains $index] {
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set q_pin [$inst findITerm Q]
    if {[$q_pin getNet] eq "NULL"} {
      $q_pin connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
    }
    set previous [$q_pin getNet]
  }

  # The RTL ties the scan output low. The tie and its net go.
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    foreach pin [$old_net getITerms] {
      if {![string match "sg13g2_tie*" [[[$pin getInst] getMaster] getName]]} {
        error "test_scan_out\[$index\] was driven by [[$pin getInst] getName], not a tie cell"
      }
      odb::dbInst_destroy [$pin getInst]
    }
    odb::dbNet_destroy $old_net
  }

  ::scan_port_buffer $out_port

  set chain [lindex $chains $index]
  puts $report [format "chain %d: %d flops, first %s, last %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
puts "scan: [llength $flops] flops in $chain_count chains of $shortest to $longest, [dict size $next_stage] synchroniser stages kept in order"
