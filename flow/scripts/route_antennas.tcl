# ANTENNA REPAIR
# Diodes go in after the last global route of the stage, with 30% margin on
# every ratio, so that detailed routing rarely leaves a violation. Each round
# of repair after detailed routing costs another run of the router.
repair_antennas -iterations $::env(ANTENNA_REPAIR_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN_PCT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
