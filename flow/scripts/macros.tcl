source [file join [file dirname [info script]] floorplan_rows.tcl]

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$name\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc micron_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

proc add_blockage {x0 y0 x1 y1 soft} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
  puts [format "%s blockage %.2f %.2f %.2f %.2f" [expr {$soft ? "soft" : "hard"}] $x0 $y0 $x1 $y1]
}

# PLACEMENT
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [dict size $macro_rows]} {
  error "design has $macro_count macros, the floorplan places [dict size $macro_rows]"
}
dict for {name place} $macro_rows {
  lassign $place x y orient
  set inst [find_macro $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-8s %-40s %s %.2f %.2f" $name [$inst getName] $orient $x $y]
}

# CHANNEL BLOCKAGES
# Between macros of one row the pins face the same band, so the gap carries no
# traffic. The row cuts leave no rows in it, and a hard blockage says so to
# the placer. Only a gap wide enough to keep rows beside its halos would get a
# soft one.
set narrow [expr {2 * ($::env(MACRO_GAP_UM) / 2.0 + 0.5) + 2 * $row_height}]
foreach row {{u_lq0 u_lq1} {u_lq2 u_lq3} {u_l2q u_l3q} {u_sch1a u_sch1b u_sch2a} {u_sch2b u_sch3a u_sch3b}} {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lassign [micron_box [find_macro $left]] - left_y0 left_x1 left_y1
    lassign [micron_box [find_macro $right]] right_x0 right_y0 - right_y1
    add_blockage $left_x1 [expr {max($left_y0, $right_y0)}] $right_x0 [expr {min($left_y1, $right_y1)}] \
      [expr {$right_x0 - $left_x1 >= $narrow}]
  }
}

# The middle rows sit back to back with less than a row between them
foreach lower {u_l2q u_l3q} upper {u_lq2 u_lq3} {
  lassign [micron_box [find_macro $lower]] x0 - x1 y0
  lassign [micron_box [find_macro $upper]] - y1
  if {$y1 > $y0} {
    add_blockage $x0 $y0 $x1 $y1 [expr {$y1 - $y0 >= $narrow}]
  }
}
