read_db $::env(CASE_IN)
set block [ord::get_db_block]

# The run bit of the register file
set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] {u_regport.run$*}]
if {[llength $flops] != 1} {
  error "expected one run flop of u_regport, found [llength $flops]: $flops"
}
set flop [$block findInst [lindex $flops 0]]
set reset [$flop findITerm RESET_B]
if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
  error "[$flop getName] has no connected RESET_B"
}

# Its reset pin tied inactive
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] case_reset_tie]
set high [odb::dbNet_create $block case_reset_high]
[$tie findITerm L_HI] connect $high
$reset disconnect
$reset connect $high
puts "tied RESET_B of [$flop getName] high"

write_verilog $::env(CASE_OUT)
