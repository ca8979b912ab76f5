# Grid shapes that differ between two floorplan databases (the grid of an old
# and a new pdn.tcl or taps.tcl) swapped into a copy of a routed database,
# written with its DEF for the GDS merge. Signal routing is left as it is.
proc supply_shapes {block} {
  set shapes [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        dict set shapes [shape_key $net_name $sbox] $sbox
      }
    }
  }
  return $shapes
}

proc shape_key {net_name sbox} {
  if {[$sbox isVia]} {
    set via [$sbox getBlockVia]
    set name [expr {$via eq "NULL" ? [[$sbox getTechVia] getName] : [$via getName]}]
  } else {
    set name [[$sbox getTechLayer] getName]
  }
  return [list $net_name $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

set old_db [odb::dbDatabase_create]
odb::read_db $old_db $::env(TRIAL_OLD_GRID)
set old_shapes [supply_shapes [[$old_db getChip] getBlock]]
set new_db [odb::dbDatabase_create]
odb::read_db $new_db $::env(TRIAL_NEW_GRID)
set new_shapes [supply_shapes [[$new_db getChip] getBlock]]

read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# OLD SHAPES OUT
set removed 0
dict for {key sbox} [supply_shapes $block] {
  if {[dict exists $old_shapes $key] && ![dict exists $new_shapes $key]} {
    odb::dbSBox_destroy $sbox
    incr removed
  }
}

# NEW SHAPES IN
set added 0
dict for {key -} $new_shapes {
  if {[dict exists $old_shapes $key]} continue
  lassign $key net_name name x0 y0 x1 y1
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set layer [$tech findLayer $name]
  if {$layer ne "NULL"} {
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
  } else {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      error "via $name of the new grid is not in the routed database"
    }
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  }
  incr added
}
puts "supply shapes: $removed removed, $added added"
write_db $::env(TRIAL_OUT).odb
write_def $::env(TRIAL_OUT).def
