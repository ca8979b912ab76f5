# CELLS OF THE ECO FOR THE PICTURE
# Writes the die, the macros and every standard cell that is not in the
# release's start list (fill and taps aside) as tab-separated boxes in um.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start [dict create]
set file [open $::env(ECO_START_LIST)]
while {[gets $file line] >= 0} {
  dict set start [lindex $line 0] 1
}
close $file
if {![dict size $start]} {
  error "$::env(ECO_START_LIST) lists no start cell"
}

proc box {out kind rect} {
  puts $out [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" $kind \
    [expr {double([$rect xMin]) / $::dbu}] [expr {double([$rect yMin]) / $::dbu}] \
    [expr {double([$rect xMax]) / $::dbu}] [expr {double([$rect yMax]) / $::dbu}]]
}

set out [open $::env(ECO_CELLS) w]
box $out die [$block getDieArea]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box $out macro [$inst getBBox]
    continue
  }
  if {[dict exists $start [$inst getName]] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  if {[string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} continue
  set name [$inst getName]
  if {[string match "sg13g2_sdf*" [$master getName]] || [string match "sg13g2_df*" [$master getName]]} {
    set kind flop
  } elseif {[string match "eco1.*" $name]} {
    set kind cone
  } elseif {[string match "*antenna*" [$master getName]]} {
    set kind diode
  } else {
    set kind repair
  }
  dict incr counts $kind
  box $out $kind [$inst getBBox]
}
close $out
puts "ECO cells: $counts"
