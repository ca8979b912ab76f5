# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace crashes on this kit once the grid exists. The chains are
# stitched after global placement.
scan_replace

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin, first [lindex $plain 0]"
}
