# Instance power at one corner from the workload's activity, then the static
# drop and segment currents of each supply net, fed at its block pins.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CORNER_LEFS) {
  read_lef $lef
}
read_def $::env(CORNER_DEF)
set divider [lindex [exec grep -m1 DIVIDER $::env(CORNER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(CORNER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(CORNER_PORTS_SDC)
# The activity file fills an array in the namespace of the sign-off tool
namespace eval ::so {}
source $::env(CORNER_ACTIVITY)

# INSTANCE POWER
# The solver takes each instance's power from the same session, so it is
# not set again by hand (that would count it twice).
set total 0.0
set macros 0.0
foreach inst [sta::network_leaf_instances] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $power}]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set macros [expr {$macros + $power}]
  }
}
puts [format "CORNER POWER %.6f mW" [expr {$total * 1e3}]]
puts [format "CORNER MACRO POWER %.6f mW" [expr {$macros * 1e3}]]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CORNER_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $::env(CORNER_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# DROP AND CURRENTS PER NET
# The solver would feed a net over every shape of its pins as one source
# each, so the pin shapes become wires and the taps one pin of many boxes.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    error "$net_name has no block pin to feed it"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set sources {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      lappend sources [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  foreach source $sources {
    odb::dbBox_create $pin {*}$source
  }
  $pin setPlacementStatus FIRM

  puts "CORNER NET $net_name"
  analyze_power_grid -net $net_name -voltage_file $::env(CORNER_OUT)/$net_name.voltage.csv \
    -enable_em -em_outfile $::env(CORNER_OUT)/$net_name.current.csv
}
puts "CORNER DONE"
