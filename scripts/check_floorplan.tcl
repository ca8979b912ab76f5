set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc note {message} {
  puts "  $message"
}

# SETTINGS
# Plain assignments of flow/config.mk; any other line stops the check.
proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  set text [read $file]
  close $file
  set logical ""
  foreach line [split $text "\n"] {
    if {[string index $line end] eq "\\"} {
      append logical [string range $line 0 end-1] " "
      continue
    }
    append logical $line
    set statement [string trim $logical]
    set logical ""
    if {$statement eq "" || [string index $statement 0] eq "#"} continue
    if {[regexp {^export\s+[A-Za-z_][A-Za-z0-9_]*$} $statement]} continue
    if {![regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*)$} $statement -> name value]} {
      error "unparsed line in $path: $statement"
    }
    dict set settings $name [string trim $value]
  }
  return $settings
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "flow setting $name is missing"
  }
  set value [dict get $settings $name]
  if {[string first "\$(" $value] >= 0} {
    error "flow setting $name is not a plain value: $value"
  }
  return $value
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# Buffers and inverters that repair may put on scan and enable nets
proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Sinks of a net seen through buffers: instance pins and ports
proc net_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Source port of a net seen backwards through buffers
proc net_source {net} {
  for {set step 0} {$step < 32} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# One field of a macro's entry in the caller's place dict
proc macro {name field} {
  upvar 1 place place
  lindex [dict get $place $name] [lsearch {x0 y0 x1 y1 side} $field]
}

proc check_database {} {
  global dbu settings

  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [box_um [$block getDieArea]]
  set core [box_um [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  lassign $core core_x0 core_y0 core_x1 core_y1
  set width [expr {$die_x1 - $die_x0}]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

  # OUTLINE
  set expected_core [list [setting CORE_MARGIN_X] [setting CORE_MARGIN_Y] \
    [expr {[setting CORE_MARGIN_X] + [setting CORE_WIDTH_UM]}] [expr {[setting CORE_MARGIN_Y] + [setting CORE_HEIGHT_UM]}]]
  foreach have $core want $expected_core {
    if {abs($have - $want) > 0.01} {
      fail "core area $core differs from the flow's $expected_core"
      break
    }
  }
  note [format "core %.2f x %.2f um, die %.2f x %.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $width [expr {$die_y1 - $die_y0}]]

  # UTILISATION
  set cell_area 0.0
  set macro_area 0.0
  set macros [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      dict set macros [$inst getName] $inst
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  # The clock tree, hold and repair cells come after placement, so a placed
  # database is held to the target less their share.
  set target [setting TARGET_UTILIZATION]
  set tolerance [setting UTILIZATION_TOLERANCE_PCT]
  if {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "final"} {
    set target [expr {$target - [setting UTILIZATION_AFTER_PLACE_PCT]}]
  }
  note [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2), target %s +- %s" $utilisation $cell_area $macro_area $target $tolerance]
  if {abs($utilisation - $target) > $tolerance} {
    fail [format "utilisation %.1f%% is outside %s +- %s%%" $utilisation $target $tolerance]
  }

  # MACROS
  set place [dict create]
  foreach name {u_lq0 u_lq1 u_lq2 u_lq3 u_l2q u_l3q u_sch1a u_sch1b u_sch2a u_sch2b u_sch3a u_sch3b} {
    set found [dict keys $macros "$name\[./\]*"]
    if {[llength $found] != 1} {
      fail "expected one macro under $name, found [llength $found]"
      continue
    }
    set inst [dict get $macros [lindex $found 0]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [box_um [$inst getBBox]]
    # Pin side from the signal pins' own shapes
    set pin_y {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      lappend pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
    set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set side [expr {[tcl::mathfunc::max {*}$pin_y] < $middle ? "south" : ([tcl::mathfunc::min {*}$pin_y] > $middle ? "north" : "both")}]
    dict set place $name [list {*}$box $side]
    foreach coordinate $box limit $core sense {1 1 -1 -1} {
      if {$sense * ($coordinate - $limit) < -1e-3} {
        fail "$name lies outside the core"
        break
      }
    }
  }
  if {[dict size $macros] != 12} {
    fail "design has [dict size $macros] macros, the floorplan has 12"
  }
  if {[dict size $place] != 12} {
    return
  }

  foreach {name side} {u_lq0 south u_lq1 south u_lq2 north u_lq3 north u_l2q south u_l3q south
                       u_sch1a north u_sch1b north u_sch2a north u_sch2b north u_sch3a north u_sch3b north} {
    if {[macro $name side] ne $side} {
      fail "$name has its pins [macro $name side], the plan faces them $side"
    }
  }

  # North strip
  foreach name {u_lq0 u_lq1} {
    if {$core_y1 - [macro $name y1] > $row_height} {
      fail "$name is not flush with the north core edge"
    }
  }
  if {[macro u_lq0 x0] - $core_x0 > 1.0} {
    fail "u_lq0 does not start at the west core corner"
  }
  if {[macro u_lq1 x0] < [macro u_lq0 x1]} {
    fail "u_lq1 is not east of u_lq0"
  }

  # Middle strip
  foreach upper {u_lq2 u_lq3} lower {u_l2q u_l3q} {
    set between [expr {[macro $upper y0] - [macro $lower y1]}]
    if {$between < -1e-3 || $between > $row_height} {
      fail "$upper and $lower are not back to back ([format %.2f $between] um apart)"
    }
    if {abs([macro $upper x0] - [macro $lower x0]) > 0.01} {
      fail "$upper and $lower are not stacked"
    }
  }
  if {[macro u_lq3 x0] < [macro u_lq2 x1] || [macro u_l3q x0] < [macro u_l2q x1]} {
    fail "middle strip order is not u_lq2, u_lq3 over u_l2q, u_l3q from the west"
  }
  set west_open [expr {[macro u_lq2 x0] - $core_x0}]
  set east_open [expr {$core_x1 - [macro u_lq3 x1]}]
  note [format "middle strip open %.1f um west, %.1f um east" $west_open $east_open]
  if {min($west_open, $east_open) < [setting MIDDLE_END_MIN_UM]} {
    fail "middle strip leaves under [setting MIDDLE_END_MIN_UM] um open at an end"
  }
  if {abs($west_open - $east_open) > 2.0} {
    fail "middle strip is not centred"
  }
  if {[macro u_l2q y0] < [macro u_sch1a y1] || [macro u_lq2 y1] > [macro u_lq0 y0]} {
    fail "middle strip is not between the south row and the north strip"
  }

  # South row
  set centre [expr {($die_x0 + $die_x1) / 2}]
  set previous ""
  foreach name {u_sch1a u_sch1b u_sch2a u_sch2b u_sch3a u_sch3b} half {west west west east east east} {
    if {abs([macro $name y0] - $core_y0) > 0.01} {
      fail "$name is not flush with the south core edge"
    }
    set x [expr {([macro $name x0] + [macro $name x1]) / 2}]
    if {($half eq "west") != ($x < $centre)} {
      fail "$name is not in the $half half"
    }
    if {$previous ne "" && [macro $name x0] < [macro $previous x1]} {
      fail "$name is not east of $previous"
    }
    set previous $name
  }
  if {[macro u_sch1a x0] - $core_x0 > 1.0 || $core_x1 - [macro u_sch3b x1] > 1.0} {
    fail "south row does not reach both core corners"
  }
  set window_x0 [expr {$centre - [setting SOUTH_WINDOW_UM] / 2.0}]
  set window_x1 [expr {$centre + [setting SOUTH_WINDOW_UM] / 2.0}]
  if {[macro u_sch2a x1] > $window_x0 || [macro u_sch2b x0] < $window_x1} {
    fail "south row closes the [setting SOUTH_WINDOW_UM] um pin window"
  }

  # Keep-outs: no rows or cells within the halo, a blockage in every gap
  set halo [setting MACRO_HALO_UM]
  dict for {name -} $place {
    set keepout [grow [lrange [dict get $place $name] 0 3] [expr {$halo - 0.01}]]
    foreach row [$block getRows] {
      if {[overlaps [box_um [$row getBBox]] $keepout]} {
        fail "row [$row getName] enters the $halo um keep-out of $name"
        break
      }
    }
    foreach inst $cells {
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
      if {[overlaps [box_um [$inst getBBox]] $keepout]} {
        fail "cell [$inst getName] lies in the keep-out of $name"
        break
      }
    }
  }
  set blockages [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
  foreach row {{u_lq0 u_lq1} {u_lq2 u_lq3} {u_l2q u_l3q} {u_sch1a u_sch1b u_sch2a} {u_sch2b u_sch3a u_sch3b}} {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set y [expr {([macro $left y0] + [macro $left y1]) / 2}]
      set probe [list [expr {([macro $left x1] + [macro $right x0]) / 2 - 0.1}] [expr {$y - 0.1}] \
        [expr {([macro $left x1] + [macro $right x0]) / 2 + 0.1}] [expr {$y + 0.1}]]
      set covered 0
      foreach blockage $blockages {
        if {[overlaps $probe $blockage]} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "gap between $left and $right has no placement blockage"
      }
    }
  }

  # PINS
  set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      fail "port $name has no pin"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box] x0 y0 x1 y1
    if {$layer ni $signal_layers} {
      fail "port $name is on $layer, outside Metal1 to Metal5"
    }
    set edge [expr {abs($x0 - $die_x0) < 1e-3 ? "west" : (abs($x1 - $die_x1) < 1e-3 ? "east" :
      (abs($y0 - $die_y0) < 1e-3 ? "south" : (abs($y1 - $die_y1) < 1e-3 ? "north" : "inside")))}]
    if {[regexp {^sw_} $name]} {
      set want west
    } elseif {[regexp {^fmt_} $name]} {
      set want east
    } elseif {[regexp {^(reg_|test_|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$)} $name]} {
      set want south
      if {$x0 < $window_x0 || $x1 > $window_x1} {
        fail "port $name lies outside the south pin window"
      }
    } else {
      fail "port $name belongs to no edge of the plan"
      continue
    }
    dict incr sides $want
    if {$edge ne $want} {
      fail "port $name is on the $edge edge, the plan puts it $want"
    }
  }
  note "pins: $sides"

  # SUPPLY TAPS
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "supply net $net_name is missing"
      continue
    }
    set straps {}
    set top_wires {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [[$sbox getTechLayer] getName]
        if {$layer eq "TopMetal1"} {
          lappend straps [box_um $sbox]
        } elseif {$layer eq "TopMetal2"} {
          lappend top_wires [box_um $sbox]
        }
      }
    }
    set taps {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal2"} {
            fail "$net_name has a pin on [[$box getTechLayer] getName]; supply enters only at TopMetal2 taps"
            continue
          }
          lappend taps [box_um $box]
        }
      }
    }
    foreach wire $top_wires {
      set inside 0
      foreach tap $taps {
        lassign $tap tx0 ty0 tx1 ty1
        lassign $wire wx0 wy0 wx1 wy1
        if {$wx0 >= $tx0 - 1e-3 && $wx1 <= $tx1 + 1e-3 && $wy0 >= $ty0 - 1e-3 && $wy1 <= $ty1 + 1e-3} {
          set inside 1
        }
      }
      if {!$inside} {
        fail "$net_name has TopMetal2 outside its taps at $wire"
      }
    }
    set north {}
    set south {}
    foreach tap $taps {
      lassign $tap x0 y0 x1 y1
      set covered 0
      foreach strap $straps {
        lassign $strap sx0 - sx1
        if {$sx0 >= $x0 && $sx1 <= $x1} {
          incr covered
        }
      }
      if {$covered < [setting PDN_TAP_MIN_STRAPS]} {
        fail "$net_name tap at x [format %.1f [expr {($x0 + $x1) / 2}]] covers $covered TopMetal1 straps, under [setting PDN_TAP_MIN_STRAPS]"
      }
      if {($y0 + $y1) / 2 > ($die_y0 + $die_y1) / 2} {
        lappend north [expr {($x0 + $x1) / 2}]
      } else {
        lappend south [expr {($x0 + $x1) / 2}]
      }
    }
    set north [lsort -real $north]
    set south [lsort -real $south]
    set want_north [list [expr {$width / 6}] [expr {$width / 2}] [expr {5 * $width / 6}]]
    set want_south [list [expr {$width / 4}] [expr {3 * $width / 4}]]
    if {[llength $north] != 3 || [llength $south] != 2} {
      fail "$net_name has [llength $north] north and [llength $south] south taps, the plan has 3 and 2"
    } else {
      foreach have [concat $north $south] want [concat $want_north $want_south] {
        if {abs($have - $want) > 1.0} {
          fail [format "%s tap at x %.1f um, the plan puts it at %.1f um" $net_name $have $want]
        }
      }
    }
    note [format "%s taps north %s, south %s" $net_name [lmap x $north {format %.1f $x}] [lmap x $south {format %.1f $x}]]
  }

  # ROUTING LAYERS
  set minimum [$block getMinRoutingLayer]
  set maximum [$block getMaxRoutingLayer]
  set metal1 [[$tech findLayer Metal1] getRoutingLevel]
  set metal5 [[$tech findLayer Metal5] getRoutingLevel]
  if {$minimum < $metal1 || $maximum > $metal5 || $maximum < $minimum} {
    fail "signal routing layers are levels $minimum to $maximum, outside Metal1 to Metal5"
  }
  if {[setting MAX_ROUTING_LAYER] ni $signal_layers || [setting MIN_ROUTING_LAYER] ni $signal_layers} {
    fail "flow routes signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
  }
  note "signal layers [[$tech findRoutingLayer $minimum] getName] to [[$tech findRoutingLayer $maximum] getName]"

  # SCAN CHAINS
  set scan_flops [dict create]
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      dict set scan_flops $inst 0
    } elseif {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
      fail "flop [$inst getName] is not a scan flop"
    }
  }
  # A synchroniser's first stage drives the D of another synchroniser flop
  set synchronisers [dict create]
  dict for {inst -} $scan_flops {
    foreach pattern [setting SCAN_SYNC_PATTERNS] {
      if {[string match $pattern [$inst getName]]} {
        dict set synchronisers $inst 1
      }
    }
  }
  set first_stages [dict create]
  dict for {inst -} $synchronisers {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $synchronisers [$iterm getInst]]} {
        dict set first_stages $inst 1
      }
    }
  }
  set lengths {}
  set chain_count [setting SCAN_CHAINS]
  for {set index 0} {$index < $chain_count} {incr index} {
    set in_port [$block findBTerm "test_scan_in\[$index\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      fail "scan input test_scan_in\[$index\] is missing"
      continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    while 1 {
      set next {}
      set out {}
      foreach sink [net_sinks $net] {
        if {[string match "*dbBTerm*" $sink]} {
          lappend out [$sink getName]
        } elseif {[[$sink getMTerm] getName] eq "SCD" && [dict exists $scan_flops [$sink getInst]]} {
          lappend next [$sink getInst]
        }
      }
      if {[llength $next] > 1} {
        fail "chain $index forks after [expr {$last eq {} ? {its input} : [$last getName]}]"
        break
      }
      if {[llength $next] == 1} {
        set inst [lindex $next 0]
        if {[dict get $scan_flops $inst]} {
          fail "[$inst getName] lies on two chains or in a loop"
          break
        }
        dict set scan_flops $inst 1
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {"test_scan_out\[$index\]" ni $out} {
        fail "chain $index ends at [expr {$last eq {} ? {its input} : [$last getName]}] without reaching test_scan_out\[$index\]"
      }
      break
    }
    lappend lengths $length
    if {$last ne "" && [dict exists $first_stages $last]} {
      fail "chain $index ends on synchroniser first stage [$last getName]"
    }
  }
  set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$unchained} {
    fail "$unchained scan flops are on no chain"
  }
  if {[llength $lengths] == $chain_count && $chain_count > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest == 0 || 100.0 * ($longest - $shortest) / $longest > [setting SCAN_BALANCE_PCT]} {
      fail "chains of $shortest to $longest flops are not balanced within [setting SCAN_BALANCE_PCT]%"
    }
  }
  set enable_misses 0
  dict for {inst -} $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [net_source $net] ne "test_scan_en"} {
      incr enable_misses
    }
  }
  if {$enable_misses} {
    fail "$enable_misses scan flops do not take SCE from test_scan_en"
  }
  note "scan: [dict size $scan_flops] flops, chains of $lengths, [dict size $first_stages] synchroniser first stages"
}

# RUN
if {![info exists env(CHECK_DB)] || ![info exists env(CHECK_CONFIG)]} {
  puts "FAIL: CHECK_DB must name the placed database and CHECK_CONFIG flow/config.mk"
  exit 1
}
if {[catch {
  set settings [read_settings $env(CHECK_CONFIG)]
  read_db $env(CHECK_DB)
  check_database
} message]} {
  fail "check stopped: $message"
}
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
