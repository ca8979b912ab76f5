# PARASITICS BY CORNER
# Of the final database, unless SPEF_STAGE names another (the ECO's input)
if {[info exists ::env(SPEF_STAGE)]} {
  read_db $::env(RESULTS_DIR)/$::env(SPEF_STAGE).odb
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
}

# Every stage sources the platform's setRC.tcl, which leaves its own cut
# resistances in the database. Extraction takes the technology LEF's, as
# sign-off does.
source [file join [file dirname [info script]] lef_cuts.tcl]
foreach {layer ohms} [::lef_cut_resistances $::env(TECH_LEF)] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  puts "$layer: $ohms ohm a cut"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(VIEWS_DIR)/work/nominal.spef
write_spef $nominal

# The kit's rules are nominal only. Slow takes 12% more capacitance and fast
# 12% less, the spread of the kit's max and min rule sets. Instance names
# hold a slash (u_lq0.u_sram/u_ram), so the divider becomes a bar and a
# reader takes every name as flat.
set spef [open $nominal]
set header {}
while {[gets $spef line] >= 0 && [llength $header] < 100} {
  lappend header $line
}
close $spef
foreach expected {{*C_UNIT 1 PF} {*DIVIDER /}} {
  if {$expected ni $header} {
    error "$nominal has no line '$expected' in its header"
  }
}
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" -e {0,/^\*DIVIDER \//s//*DIVIDER |/} \
    $nominal > $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
  puts "$corner: capacitance times $scale"
}
