set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc stop {message} {
  puts "FAIL: $message"
  puts "SRAM CLOCK FAIL"
  exit 1
}

# SETTINGS
foreach name {CHECK_DB CHECK_CORNER CHECK_SDC PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
# Earliness each macro's clock pins need against the register mean, in ns
set required [dict create slow 0.75 fast 0.35]
if {![dict exists $required $corner]} {
  stop "corner $corner is neither slow nor fast"
}
set early_ns [dict get $required $corner]
if {[info exists ::env(CHECK_EARLY_NS)] && $::env(CHECK_EARLY_NS) ne ""} {
  set early_ns $::env(CHECK_EARLY_NS)
}
foreach path [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
  if {![file exists $path]} {
    stop "$path is missing"
  }
}

# LIBERTY OF ONE CORNER
# One corner a session, as sign-off times them. With two loaded, clock
# latencies of one corner leak into the other.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
set libraries [list $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  lappend libraries $sram_lib/${macro}_[lindex $suffix 1].lib
}
foreach library $libraries {
  if {![file exists $library]} {
    stop "Liberty file $library is missing"
  }
  read_liberty $library
}

# DATABASE AND CONSTRAINTS
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A clock port that still drives clock pins of registers or macros has no
# tree in front of them.
set core_port [$block findBTerm core_clk]
if {$core_port eq "NULL" || [$core_port getNet] eq "NULL"} {
  stop "port core_clk is missing or unconnected"
}
set direct 0
foreach iterm [[$core_port getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  set term [[$iterm getMTerm] getName]
  if {[$master isBlock] || $term eq "CLK"} {
    incr direct
  }
}
if {$direct > 1} {
  puts "core_clk drives $direct register and macro clock pins with no tree between"
  stop "clock tree is not built"
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# MEAN ARRIVAL AT THE REGISTERS
# Taken as sign-off takes it for the port budgets: each register's active
# edge, midway between early and late, macros and clock gates left out.
set mean [mean_clock_arrival core_clk]
if {$mean == 0.0} {
  stop "core_clk is not propagated to any register"
}

# MACRO CLOCK PINS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail "the database has [llength $macros] macros, the design has 12"
}

puts [format "corner %s, register mean arrival %.3f ns, required earliness %.3f ns" $corner $mean $early_ns]
puts [format "%-28s %10s %10s %10s" macro "pin" "arrival" "early"]
set worst ""
set misses {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  set latest ""
  set latest_pin ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {![sta::is_clock $pin]} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals core_clk]} {
      fail "$name pin [get_full_name $pin] is not reached by core_clk"
      continue
    }
    set corners [dict get $arrivals core_clk]
    if {[dict size $corners] != 1} {
      stop "[get_full_name $pin] has [dict size $corners] corners, expected one"
    }
    set arrival [sta::time_sta_ui [lindex [dict values $corners] 0]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_property $pin lib_pin_name]
    }
  }
  if {$latest eq ""} {
    fail "$name has no clock pin reached by core_clk"
    continue
  }
  set early [expr {$mean - $latest}]
  puts [format "%-28s %10s %10.3f %10.3f" $name $latest_pin $latest $early]
  if {$worst eq "" || $early < [lindex $worst 1]} {
    set worst [list $name $early]
  }
  if {$early < $early_ns - 1e-6} {
    lappend misses [format "%s clock is %.3f ns early at %s, under %.3f ns" $name $early $corner $early_ns]
  }
}
foreach miss $misses {
  fail $miss
}

# VERDICT
if {$failures} {
  puts "SRAM CLOCK FAIL: $failures failures at the $corner corner"
  exit 1
}
puts [format "SRAM CLOCK PASS: %d macros at least %.3f ns early at the %s corner, least %.3f ns (%s)" \
  [llength $macros] $early_ns $corner [lindex $worst 1] [lindex $worst 0]]
exit 0
