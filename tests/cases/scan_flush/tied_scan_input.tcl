read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Walk chain 3 to its 600th flop, seen through buffers on the scan path
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set net [[$block findBTerm "test_scan_in\[3\]"] getNet]
for {set count 1} {$count <= 600} {incr count} {
  set flop [next_flop $net]
  if {$flop eq ""} {
    error "chain 3 ends after [expr {$count - 1}] flops"
  }
  set net [[$flop findITerm Q] getNet]
}

# Tie its scan input low
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_scan_tie]
set low [odb::dbNet_create $block case_scan_low]
[$tie findITerm L_LO] connect $low
set scan_input [$flop findITerm SCD]
$scan_input disconnect
$scan_input connect $low
puts "tied SCD of [$flop getName] low"

write_db $::env(CASE_OUT)
