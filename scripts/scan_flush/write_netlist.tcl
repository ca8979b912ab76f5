foreach name {SCAN_DB SCAN_WORK SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set work $::env(SCAN_WORK)
set chain_count $::env(SCAN_CHAINS)

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# SCAN PORTS
set port_names [lmap bterm [$block getBTerms] { $bterm getName }]
foreach direction {in out} {
  set ports [lsearch -all -glob $port_names [format {test_scan_%s\[*\]} $direction]]
  if {[llength $ports] != $chain_count} {
    puts "FAIL: the design has [llength $ports] test_scan_$direction ports, not $chain_count"
    exit 1
  }
}

# NETLIST
write_verilog $work/netlist.v

# SCAN FLOPS
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

# CHAIN LENGTHS
# Each chain is followed from its scan input over SCD pins, through any
# buffers that repair put on the scan path. A chain that forks, loops or ends
# elsewhere gets length -1 here and is left for the simulation to show.
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend sinks [list flop $inst]
      }
    }
  }
  return $sinks
}

set lengths [open $work/chains.txt w]
puts $lengths "scan_flops $scan_flops"
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "test_scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL: test_scan_in\[$index\] is missing or unconnected"
    exit 1
  }
  set net [$port getNet]
  set length 0
  set visited [dict create]
  while 1 {
    set sinks [scan_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lmap sink [lsearch -all -inline -index 0 $sinks port] { lindex $sink 1 }]
    if {[llength $flops] == 1 && ![dict exists $visited [lindex $flops 0 1]]} {
      set inst [lindex $flops 0 1]
      dict set visited $inst 1
      incr length
      set net [[$inst findITerm Q] getNet]
      if {$net ne "NULL"} continue
    }
    if {[llength $flops] != 0 || "test_scan_out\[$index\]" ni $ports} {
      puts "chain $index: structure breaks after $length flops"
      set length -1
    }
    break
  }
  puts $lengths "chain $index $length"
}
close $lengths
puts "netlist written: $scan_flops scan flops"
