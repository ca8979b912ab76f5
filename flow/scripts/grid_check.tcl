# SUPPLY CONNECTIVITY
# Every cell is placed now, so a rail, strap or macro pin left off the grid
# stops the flow here rather than at sign-off.
check_power_grid -net VDD
check_power_grid -net VSS
