# STRAP BRIDGES ACROSS MACRO GAPS
# pdngen keeps each macro's straps within its outline. Each one is continued
# across a gap of up to twice MACRO_GAP_UM to the strap of the same net at the
# same height on the next macro of its row, so a row's macro straps form one
# east-west path. A bridge that would come within Metal5 spacing of a shape
# of the other net (a core strap or a rail's via stack in the gap rows) is
# left out, because the rail there has no other way up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set metal5 [$tech findLayer Metal5]
set clearance [expr {round(0.24 * $dbu)}]
set bridge_max [expr {2 * $::env(MACRO_GAP_UM) * $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(SRAM_MACROS)} {
    lappend macros [$inst getBBox]
  }
}
set gaps {}
foreach west $macros {
  foreach east $macros {
    set gap [expr {[$east xMin] - [$west xMax]}]
    if {$gap > 0 && $gap <= $bridge_max && [$east yMin] == [$west yMin] && [$east yMax] == [$west yMax]} {
      lappend gaps [list $west $east]
    }
  }
}

# Metal5 shapes per net with the vias that land on Metal5, TopMetal1 straps,
# and the Metal5 to TopMetal1 vias of each size
set topmetal1 [$tech findLayer TopMetal1]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  set metal5_shapes($net_name) {}
  set top_straps($net_name) {}
  set landing_vias($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        } elseif {[$via getBottomLayer] eq $metal5 && [$via getTopLayer] eq $topmetal1} {
          set via_sizes($net_name,[$sbox getDX],[$sbox getDY]) $via
        }
        if {[$via getBottomLayer] eq $metal5 && [$via getTopLayer] eq $topmetal1} {
          lappend landing_vias($net_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        if {$metal5 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
      } elseif {[$sbox getTechLayer] eq $topmetal1} {
        lappend top_straps($net_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        continue
      } elseif {[$sbox getTechLayer] ne $metal5} {
        continue
      } else {
        lappend straps($net_name) [list $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      lappend metal5_shapes($net_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

proc clear_of {shapes x0 y0 x1 y1 clearance} {
  foreach shape $shapes {
    lassign $shape other_x0 other_y0 other_x1 other_y1
    if {$other_x0 < $x1 + $clearance && $other_x1 > $x0 - $clearance
        && $other_y0 < $y1 + $clearance && $other_y1 > $y0 - $clearance} {
      return 0
    }
  }
  return 1
}

foreach {net_name other} {VDD VSS VSS VDD} {
  set made 0
  set blocked 0
  foreach pair $gaps {
    lassign $pair west east
    set obstacles {}
    foreach shape $metal5_shapes($other) {
      lassign $shape x0 y0 x1 y1
      if {$x1 > [$west xMax] - $clearance && $x0 < [$east xMin] + $clearance} {
        lappend obstacles $shape
      }
    }
    foreach left $straps($net_name) {
      lassign $left swire left_x0 y0 left_x1 y1
      if {$y0 < [$west yMin] || $y1 > [$west yMax]} continue
      if {$left_x1 < [$west xMin] || $left_x1 >= [$east xMin]} continue
      set right_x0 {}
      foreach right $straps($net_name) {
        lassign $right - x0 right_y0 - right_y1
        if {$right_y0 == $y0 && $right_y1 == $y1 && $x0 > $left_x1 && $x0 <= [$east xMax]} {
          if {$right_x0 eq {} || $x0 < $right_x0} {
            set right_x0 $x0
          }
        }
      }
      if {$right_x0 eq {}} continue
      if {[clear_of $obstacles $left_x1 $y0 $right_x0 $y1 $clearance]} {
        odb::dbSBox_create $swire $metal5 $left_x1 $y0 $right_x0 $y1 STRIPE
        incr made
      } else {
        incr blocked
      }
    }
  }
  puts "$net_name: $made Metal5 bridges across [llength $gaps] macro gaps, $blocked left out beside the other net"
}

# STRAP BRIDGES WHERE A MACRO ROW ENDS IN LOGIC
# Where no macro follows within twice MACRO_GAP_UM, each macro strap is
# continued across the halo over the first two TopMetal1 straps of its net
# beyond it, with a via of the size that pdngen used over the macro at each.
# Without them the logic beside the row end (the south pin window) drew its
# current from the macro straps over the Metal1 rails of the first rows
# north of the row. Over one strap only, the VSS rails there were no better,
# since the first VSS strap stands at the edge of the halo. The same
# clearance to the other net applies.
set core [$block getCoreArea]
set cut_space [expr {round(0.42 * $dbu)}]
set cut_pitch [expr {2 * $cut_space}]
foreach {net_name other} {VDD VSS VSS VDD} {
  set made 0
  set blocked 0
  set cuts 0
  set shared 0
  set joined 0
  foreach box $macros {
    foreach side {west east} {
      set edge [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
      set neighbour 0
      foreach other_box $macros {
        if {[$other_box yMin] != [$box yMin]} continue
        set gap [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$gap > 0 && $gap <= $bridge_max} {
          set neighbour 1
        }
      }
      if {$neighbour} continue

      # The two nearest TopMetal1 straps of the net beyond the edge, in the core
      set targets {}
      foreach strap $top_straps($net_name) {
        lassign $strap x0 - x1 -
        if {$x0 < [$core xMin] || $x1 > [$core xMax]} continue
        set reach [expr {$side eq "east" ? $x0 - $edge : $edge - $x1}]
        if {$reach >= 0 && $reach <= 2 * $bridge_max} {
          lappend targets [list $reach $x0 $x1]
        }
      }
      set targets [lrange [lsort -integer -index 0 $targets] 0 1]
      if {[llength $targets] < 2} continue
      set far [lindex $targets 1]
      set top_x0 [lindex $far 1]
      set top_x1 [lindex $far 2]

      # The outermost strap at each height inside this macro
      set outermost [dict create]
      foreach strap $straps($net_name) {
        lassign $strap swire x0 y0 x1 y1
        if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y0 < [$box yMin] || $y1 > [$box yMax]} continue
        set end [expr {$side eq "east" ? $x1 : $x0}]
        if {![dict exists $outermost $y0] || ($side eq "east" ? $end > [lindex [dict get $outermost $y0] 0]
                                                               : $end < [lindex [dict get $outermost $y0] 0])} {
          dict set outermost $y0 [list $end $swire $y1]
        }
      }
      dict for {y0 strap} $outermost {
        lassign $strap end swire y1
        set x0 [expr {$side eq "east" ? $end : $top_x0}]
        set x1 [expr {$side eq "east" ? $top_x1 : $end}]
        set key $net_name,[expr {$top_x1 - $top_x0}],[expr {$y1 - $y0}]
        if {![info exists via_sizes($key)] || ![clear_of $metal5_shapes($other) $x0 $y0 $x1 $y1 $clearance]} {
          incr blocked
          continue
        }

        # Rail via stacks and core straps of the net lie across the bridge's
        # path. One closer than a cut pitch is joined to the bridge by a
        # patch over their common length, because a narrower gap breaks the
        # Metal5 spacing and leaves no room for a cut.
        set patches {}
        foreach shape $straps($net_name) {
          lassign $shape - shape_x0 shape_y0 shape_x1 shape_y1
          set left [expr {max($x0, $shape_x0)}]
          set right [expr {min($x1, $shape_x1)}]
          if {$left >= $right} continue
          if {($shape_y0 >= $y1 && $shape_y0 < $y1 + $cut_pitch)
              || ($shape_y1 <= $y0 && $shape_y1 > $y0 - $cut_pitch)} {
            lappend patches [list $left [expr {min($y0, $shape_y0)}] $right [expr {max($y1, $shape_y1)}]]
          }
        }
        set clear 1
        foreach patch $patches {
          if {![clear_of $metal5_shapes($other) {*}$patch $clearance]} {
            set clear 0
          }
        }
        if {!$clear} {
          incr blocked
          continue
        }

        # A cut array of its own only where the net's vias on that strap
        # leave the TopVia1 spacing; elsewhere the joined stack carries it
        odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
        lappend metal5_shapes($net_name) [list $x0 $y0 $x1 $y1]
        foreach patch $patches {
          odb::dbSBox_create $swire $metal5 {*}$patch STRIPE
          lappend metal5_shapes($net_name) $patch
        }
        foreach target $targets {
          lassign $target - via_x0 via_x1
          if {[clear_of $landing_vias($net_name) $via_x0 $y0 $via_x1 $y1 $cut_space]} {
            odb::dbSBox_create $swire $via_sizes($key) [expr {($via_x0 + $via_x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
            lappend landing_vias($net_name) [list $via_x0 $y0 $via_x1 $y1]
            incr cuts
          } else {
            incr shared
          }
        }
        incr joined [llength $patches]
        incr made
      }
    }
  }
  puts "$net_name: $made Metal5 bridges from macro row ends to TopMetal1, $blocked left out,\
    $cuts via arrays, $shared TopMetal1 crossings through a neighbouring via, $joined patches"
}

# SUPPLY TAPS
# pdngen drew a full-width TopMetal2 stripe per rail along each edge. Each is
# cut down to the tap windows, three on the north edge at W/6, W/2 and 5W/6
# and two on the south edge at W/4 and 3W/4 (W the die width), and every
# window becomes a block pin. TopVia2 cuts outside the windows go with it.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set top_layer [$tech findLayer TopMetal2]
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
