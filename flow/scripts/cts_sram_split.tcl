# SRAM CLOCK PINS
# The macro clock pins leave the clock port's net before the register tree is
# built, and cts_sram_branch.tcl gives them a tree of their own from the port
# afterwards, so the macros see the edge ahead of the registers. The tree
# builder ignores set_clock_latency on pins, and it skips a net that already
# carries a buffer, so the branch cannot be prepared here.

set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} continue
    set count 0
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} continue
      lappend ::sram_clock_pins [list [$bterm getName] [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
      incr count
    }
    if {$count} {
      puts "[get_name $clock]: $count SRAM clock pins taken off [$bterm getName] for the tree"
    }
  }
}

if {![llength $::sram_clock_pins]} {
  error "no SRAM clock pin sits on a clock port's net"
}
