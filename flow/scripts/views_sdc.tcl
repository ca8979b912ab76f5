# CONSTRAINTS BY MODE
# The mode's SDC as sign-off reads it (scan enable held), on the routed
# layout, with the port budgets resolved to the register nearest the mean
# clock arrival.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
sta::set_path_divider |
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
sta::set_path_divider /

unset -nocomplain ::env(SDC_SCAN_ENABLE)
set ::clock_tree_built 1
source [file join [file dirname $::env(FUNC_SDC)] $::env(VIEWS_MODE).sdc]
write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEWS_MODE).sdc
