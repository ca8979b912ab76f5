source [file join [file dirname [info script]] floorplan_rows.tcl]

# Ports of a bus in bit order, or one scalar port
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    if {$bit < 0} {
      set base $name
    }
    if {$base eq $pattern} {
      lappend names [list $bit $name]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }
}

# Places the ports in order along one edge, centred on the given point and
# on the tracks of the pin layer (Metal3 at 0.42 um, Metal2 at 0.48 um)
proc place_edge {edge centre pitch groups} {
  set names {}
  foreach group $groups {
    lappend names {*}[port_names $group]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set track [expr {$edge eq "south" ? 0.48 : 0.42}]
  set start [expr {round(($centre - $pitch * ([llength $names] - 1) / 2.0) / $track) * $track}]
  set index 0
  foreach name $names {
    set along [expr {$start + $pitch * $index}]
    incr index
    switch $edge {
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0.5 $along] -pin_size {1.0 0.2} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMax] / double($dbu) - 0.5}] $along] -pin_size {1.0 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -location [list $along 0.5] -pin_size {0.2 1.0} -force_to_die_boundary }
    }
  }
  puts [format "%-5s %3d pins from %.2f to %.2f" $edge [llength $names] $start [expr {$start + $pitch * ([llength $names] - 1)}]]
}

# WEST
# The switch link lands in ingress flops in the north band.
place_edge west [expr {([lindex $north_band 0] + [lindex $north_band 1]) / 2.0}] 4.2 \
  {sw_valid sw_slot sw_i sw_q sw_ready sw_credit_valid sw_credit_slot}

# EAST
# The formatter port leaves from the output registers in the south band.
place_edge east [expr {([lindex $south_band 0] + [lindex $south_band 1]) / 2.0}] 4.2 \
  {fmt_valid fmt_sof fmt_i fmt_q}

# SOUTH
# Register port, test, clock and reset pins share the window at the centre of
# the south edge, with the clocks in its middle.
set window_centre [expr {$die_x1 / 2.0}]
place_edge south $window_centre 2.4 \
  {test_mode test_scan_en test_scan_in test_scan_out reg_req reg_we reg_addr reg_wdata \
   core_rst_n core_clk cfg_clk cfg_rst_n reg_ack reg_rdata}

# Every signal port must have a place by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "port [$bterm getName] has no pin place"
  }
}
