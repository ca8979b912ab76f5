# SETTINGS
CHECKS_RESULTS := build/flow/results/ihp-sg13g2/baldachin_sfb/base
CHECKS_WORK    := build/checks
CHECKS_PLACED  := $(CHECKS_RESULTS)/3_place.odb
CHECKS_SDC     := flow/sdc/func.sdc
CHECKS_TREE_DB  = $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)))
CHECKS_LAST_DB  = $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

# Any of these may be given on the command line, together with CHECKS_WORK
# and flow.mk's FLOORPLAN_DB and FLOORPLAN_STAGE, to run the checks on
# another database. An empty RESET_NETLIST checks the RTL.
SCAN_DB       ?= $(CHECKS_LAST_DB)
RESET_NETLIST ?=
SRAM_DB       ?= $(CHECKS_TREE_DB)
POWER_RUN     ?= build/signoff/baldachin_sfb

.PHONY: check-scan check-reset-x check-power-grid check-sram-clock check-own-selftest formal-clip

# SCAN SHIFT THROUGH EVERY CHAIN
# On the latest stage from placement on, unless SCAN_DB names one
check-scan:
	@if [ -z "$(SCAN_DB)" ]; then \
	  echo "SCAN FLUSH FAIL: no database from placement on in $(CHECKS_RESULTS)"; exit 1; fi
	scripts/scan_flush/run.sh $(CHECKS_WORK)/scan $(SCAN_DB)

# FOUR-STATE RESET
check-reset-x:
	scripts/reset_xcheck.sh $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST)) $(CHECKS_WORK)/reset_x

# STRAP CURRENT AND STATIC DROP
# Reads a signoff run that included the checks power, ir and parasitics, and
# analyses the slow and fast corners itself (scripts/power_corner.tcl)
check-power-grid:
	python3 scripts/check_power_grid.py $(POWER_RUN) --work $(CHECKS_WORK)/power_grid

# SRAM CLOCK ARRIVAL, ONE CORNER A SESSION
check-sram-clock:
	@if [ -z "$(SRAM_DB)" ]; then \
	  echo "SRAM CLOCK FAIL: no database after clock tree synthesis in $(CHECKS_RESULTS)"; exit 1; fi
	@status=0; \
	for corner in slow fast; do \
	  CHECK_DB=$(SRAM_DB) CHECK_CORNER=$$corner CHECK_SDC=$(CHECKS_SDC) \
	    timeout 900 openroad -no_init -no_splash -threads 4 -exit scripts/sram_clock_arrival.tcl || status=1; \
	done; \
	exit $$status

# CLIP PROOF
# The bench cannot see from the ports whether a clear loses to a set in the
# same cycle, so the sticky bits are proved on the register file, and the
# proof must fail on a copy where the clear wins.
formal-clip:
	tests/formal/clip/run.sh rtl $(CHECKS_WORK)/formal/clip
	tests/cases/clip_formal/run.sh $(CHECKS_WORK)/formal/clear_wins

# BAD INPUTS
# Each check must reject its own bad case, for the reason that case names.
check-own-selftest:
	@status=0; \
	tests/cases/scan_flush/run.sh $(CHECKS_PLACED) $(CHECKS_WORK)/selftest/scan_flush || status=1; \
	tests/cases/reset_xcheck/run.sh $(CHECKS_WORK)/selftest/reset_xcheck $(CHECKS_PLACED) || status=1; \
	tests/cases/check_power_grid/run.sh $(CHECKS_WORK)/selftest/check_power_grid || status=1; \
	tests/cases/sram_clock_arrival/run.sh $(CHECKS_WORK)/selftest/sram_clock_arrival $(CHECKS_PLACED) $(CHECKS_TREE_DB) || status=1; \
	tests/cases/views_compare/run.sh $(CHECKS_WORK)/selftest/views_compare || status=1; \
	if [ $$status -eq 0 ]; then echo "own checks: every bad case that ran was rejected"; else echo "own checks: a bad case was not rejected"; fi; \
	exit $$status
