# MACRO ROWS
# Shared by the macro and pin hooks. Every x lies on the site grid and every y
# on a row boundary, counted from the core origin.

proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc snap_up {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "macro master $name is not loaded"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] queue_width queue_height
lassign [master_size RM_IHPSG13_1P_256x16_c2_bm_bist] schedule_width schedule_height
set gap $::env(MACRO_GAP_UM)

# name -> {x y orientation}. R0 puts the pins on the south edge, MX on the north.
set macro_rows [dict create]

# North strip, flush with the north edge from the west corner, pins south
set north_y [snap_down [expr {$core_y1 - $queue_height}] $core_y0 $row_height]
set x $core_x0
foreach name {u_lq0 u_lq1} {
  dict set macro_rows $name [list $x $north_y R0]
  set x [snap_up [expr {$x + $queue_width + $gap}] $core_x0 $site_width]
}

# South row, flush with the south edge, pins north
set x $core_x0
foreach name {u_sch1a u_sch1b u_sch2a} {
  dict set macro_rows $name [list $x $core_y0 MX]
  set x [snap_up [expr {$x + $schedule_width + $gap}] $core_x0 $site_width]
}
set x [snap_down [expr {$core_x1 - $schedule_width}] $core_x0 $site_width]
foreach name {u_sch3b u_sch3a u_sch2b} {
  dict set macro_rows $name [list $x $core_y0 MX]
  set x [snap_down [expr {$x - $gap - $schedule_width}] $core_x0 $site_width]
}
set south_top [expr {$core_y0 + $schedule_height}]
set window_x0 [expr {[lindex [dict get $macro_rows u_sch2a] 0] + $schedule_width}]
set window_x1 [lindex [dict get $macro_rows u_sch2b] 0]

# Middle strip, two rows back to back, centred in x and between the outer rows
set second_offset [expr {[snap_up [expr {$core_x0 + $queue_width + $gap}] $core_x0 $site_width] - $core_x0}]
set strip_width [expr {$second_offset + $queue_width}]
set middle_x [snap_down [expr {($core_x0 + $core_x1 - $strip_width) / 2.0}] $core_x0 $site_width]
set lower_y [snap_down [expr {($south_top + $north_y) / 2.0 - $queue_height}] $core_y0 $row_height]
set upper_y [snap_up [expr {$lower_y + $queue_height}] $core_y0 $row_height]
foreach {name y orient} [list u_l2q $lower_y R0 u_lq2 $upper_y MX] {
  dict set macro_rows $name [list $middle_x $y $orient]
}
foreach {name y orient} [list u_l3q $lower_y R0 u_lq3 $upper_y MX] {
  dict set macro_rows $name [list [expr {$middle_x + $second_offset}] $y $orient]
}

# Logic bands, for the pins
set north_band [list [expr {$upper_y + $queue_height}] $north_y]
set south_band [list $south_top $lower_y]

# The plan's minimum widths; a smaller outline needs the other floorplan
set middle_open [expr {min($middle_x - $core_x0, $core_x1 - $middle_x - $strip_width)}]
if {$middle_open < $::env(MIDDLE_END_MIN_UM)} {
  error "middle strip leaves [format %.1f $middle_open] um open at an end, under $::env(MIDDLE_END_MIN_UM) um"
}
if {$window_x1 - $window_x0 < $::env(SOUTH_WINDOW_UM)} {
  error "south pin window is [format %.1f [expr {$window_x1 - $window_x0}]] um, under $::env(SOUTH_WINDOW_UM) um"
}
