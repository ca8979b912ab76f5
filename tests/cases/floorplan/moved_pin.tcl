read_db $::env(CASE_IN)

# Move fmt_valid to the west edge at the same height
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm fmt_valid] getBPins] 0] getBoxes] 0]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name fmt_valid -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.2} -force_to_die_boundary

write_db $::env(CASE_OUT)
