# CUT RESISTANCE FROM THE TECHNOLOGY LEF
# Layer and ohms for every cut layer that states a resistance
proc ::lef_cut_resistances {path} {
  set cuts {}
  set lef [open $path]
  set layer ""
  set cut 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      lappend cuts $layer $ohms
    }
  }
  close $lef
  return $cuts
}
