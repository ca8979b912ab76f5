# START CELLS AND NETS DURING REPAIR
# The resizer may only work on what the ECO touched. Every signal net with
# no pin on a new cell is made dont-touch for the repair. Start cells
# themselves cannot be dont-touch, since a buffer in front of one of their
# pins is then refused (RSZ-3006).
proc eco_guard_nets {start value} {
  set guarded 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL}} continue
    set touched 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      $net setDoNotTouch $value
      incr guarded
    }
  }
  return $guarded
}

# A start cell that the repair resized keeps its new size where the larger
# cell still fits between its neighbours, which keep their places. Otherwise
# it gets its own cell back. start: name -> {... master ...}, the master at
# the index given.
proc eco_restore_sizes {start index} {
  set resized {}
  set rows [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
    if {[[$inst getMaster] getName] ne [lindex [dict get $start $name] $index]} {
      lappend resized $inst
    }
  }
  set kept {}
  set restored {}
  foreach inst $resized {
    set name [$inst getName]
    set box [$inst getBBox]
    set fits 1
    foreach span [dict get $rows [$box yMin]] {
      lassign $span x0 x1 other
      if {$other ne $name && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        set fits 0
        break
      }
    }
    set master [lindex [dict get $start $name] $index]
    if {$fits} {
      lappend kept "$name $master -> [[$inst getMaster] getName]"
    } else {
      lappend restored "$name [[$inst getMaster] getName] -> $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  return [list $kept $restored]
}

# Setup repair by buffers and by sizing new cells: no buffer is removed and
# no pin of a start cell is swapped.
proc eco_repair {start index} {
  set guarded [eco_guard_nets $start 1]
  puts "ECO1: $guarded start nets held for the repair"
  set ::env(SKIP_BUFFER_REMOVAL) 1
  set ::env(SKIP_PIN_SWAP) 1
  set ::env(SKIP_GATE_CLONING) 1
  load_mode func
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  load_mode shift
  repair_timing_helper -hold
  load_mode func
  eco_guard_nets $start 0
  lassign [eco_restore_sizes $start $index] kept restored
  puts "ECO1: start cells resized by the repair: [llength $kept] kept in place, [llength $restored] given their own cell back"
  foreach line [concat $kept $restored] {
    puts "ECO1:   $line"
  }
}
