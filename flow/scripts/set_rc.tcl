# PARASITIC ESTIMATES BY CORNER
# Sign-off extracts with the kit's nominal rules and takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast. On nets over
# 50 fF the platform's estimate at global route read another 12% below that
# extraction (run full-b1679b6), and repair then left weak drivers on long
# wires. The slow corner therefore estimates with 1.25 times the platform's
# capacitance and the fast corner with 0.88 times. Vias take the cut
# resistance of the technology LEF, which extraction also uses, in place of
# the platform's tenth of it.
set rc_scale [dict create slow $::env(RC_CAP_SCALE_SLOW) fast $::env(RC_CAP_SCALE_FAST)]

set source [open $::env(PLATFORM_DIR)/setRC.tcl]
set layer_rc {}
set wire_rc {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
    lappend layer_rc $layer $ohms $farads
  } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind ohms farads]} {
    lappend wire_rc $kind $ohms $farads
  }
}
close $source
if {[llength $layer_rc] < 15 || [llength $wire_rc] != 6} {
  error "setRC.tcl of the platform no longer reads as expected"
}

source [file join [file dirname [info script]] lef_cuts.tcl]
set cut_ohms [::lef_cut_resistances $::env(TECH_LEF)]

foreach corner $::env(CORNERS) {
  set scale [dict get $rc_scale $corner]
  foreach {layer ohms farads} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  foreach {kind ohms farads} $wire_rc {
    set_wire_rc -corner $corner $kind -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  foreach {via ohms} $cut_ohms {
    if {$via ni {Cont}} {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
}
puts "parasitic estimates: capacitance times [dict get $rc_scale slow] at slow and [dict get $rc_scale fast] at fast, via resistance from the technology LEF"
