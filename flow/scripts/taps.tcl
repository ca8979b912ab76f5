# SUPPLY TAPS
# pdngen drew a full-width TopMetal2 stripe per rail along each edge. Each is
# cut down to the tap windows, three on the north edge at W/6, W/2 and 5W/6
# and two on the south edge at W/4 and 3W/4 (W the die width), and every
# window becomes a block pin. TopVia2 cuts outside the windows go with it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set half_length [expr {$::env(PDN_TAP_LENGTH_UM) / 2.0}]
set centres(north) [list [expr {$width / 6}] [expr {$width / 2}] [expr {5 * $width / 6}]]
set centres(south) [list [expr {$width / 4}] [expr {3 * $width / 4}]]

foreach {net_name sig_type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set windows {}
  set stripes {}
  set top_vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend top_vias $sbox
        }
      } elseif {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
        lappend stripes $swire $sbox
      }
    }
  }
  if {[llength $stripes] != 4} {
    error "$net_name has [expr {[llength $stripes] / 2}] TopMetal2 edge stripes, expected 2"
  }

  foreach {swire sbox} $stripes {
    set edge [expr {[$sbox yMin] > $middle_y ? "north" : "south"}]
    foreach centre $centres($edge) {
      set x0 [expr {round(($centre - $half_length) * $dbu)}]
      set x1 [expr {round(($centre + $half_length) * $dbu)}]
      lappend windows [list $x0 [$sbox yMin] $x1 [$sbox yMax]]
      odb::dbSBox_create $swire $top_layer $x0 [$sbox yMin] $x1 [$sbox yMax] STRIPE
    }
    odb::dbSBox_destroy $sbox
  }

  set reached [lrepeat [llength $windows] 0]
  foreach sbox $top_vias {
    set inside -1
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
        set inside [lsearch -exact $windows $window]
      }
    }
    if {$inside >= 0} {
      lset reached $inside [expr {[lindex $reached $inside] + 1}]
    } else {
      odb::dbSBox_destroy $sbox
    }
  }

  # Block pins, in place of the pins pdngen put on the TopMetal1 straps
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType $sig_type
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach window $windows {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_layer {*}$window
    $pin setPlacementStatus FIRM
  }
  puts "$net_name: [llength $windows] TopMetal2 taps reaching $reached TopMetal1 straps"
  foreach count $reached {
    if {$count < $::env(PDN_TAP_MIN_STRAPS)} {
      error "a $net_name tap reaches $count TopMetal1 straps, under $::env(PDN_TAP_MIN_STRAPS)"
    }
  }
}
