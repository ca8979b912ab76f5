read_db $::env(CASE_IN)

# Mirror u_lq0 in place, so its pins face the north edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {u_lq0[./]*} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(CASE_OUT)
