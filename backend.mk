# SETTINGS
# flow.mk sets FLOW_CONFIG, FLOW_RESULTS, FLOW_SDC and ORFS.
CTS_HOOKS      := $(wildcard flow/scripts/cts_*.tcl)
ROUTE_HOOKS    := $(wildcard flow/scripts/route_*.tcl)
VIEWS_DIR      := $(CURDIR)/build/views
VIEWS_RUN      := VIEWS_DIR=$(VIEWS_DIR) $(ORFS) run
VIEWS_NAME     := baldachin_sfb
SIGNOFF_CONFIG ?= signoff/baldachin_sfb.toml
SIGNOFF_JOBS   ?= 8
SIGNOFF_OUT    := build/signoff/baldachin_sfb
SIGNOFF_LOGS   := build/signoff/logs

.PHONY: cts grt route finish views signoff signoff-run

cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.gds

# CLOCK TREE
# Register tree, early SRAM branch, shift-mode clock tap, port budgets from
# the tree, then setup and hold repair at both corners. Shift-mode hold is
# repaired in a session of its own, and func timing is reported again after it.
MODE_TIMING := $(CURDIR)/flow/scripts/mode_timing.tcl

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_HOOKS) $(MODE_TIMING) $(FLOW_SDC) $(FLOW_CONFIG)
	$(ORFS) clean_cts
	$(ORFS) cts
	MODE_SDC=$(CURDIR)/flow/sdc/shift.sdc MODE_DB=4_cts.odb MODE_REPAIR_DB=4_2_shift_hold.odb \
	  $(ORFS) run RUN_SCRIPT=$(MODE_TIMING) RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $(FLOW_RESULTS)/4_2_shift_hold.odb $(FLOW_RESULTS)/4_cts.odb
	MODE_SDC=$(CURDIR)/flow/sdc/func.sdc MODE_DB=4_cts.odb \
	  $(ORFS) run RUN_SCRIPT=$(MODE_TIMING) RUN_LOG_NAME_STEM=4_3_func_timing

# ROUTING
# Global route with its repair and antenna diodes, then detailed route and
# fill. ORFS rebuilds the detailed stages whenever the global route is newer.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_HOOKS) $(FLOW_CONFIG)
	$(ORFS) clean_route
	$(ORFS) grt

# Detailed route and fill, then the ECO on the routed database: rounds of
# extraction as sign-off does it, repair of what only extraction shows, and
# routing of the touched nets again, until an extraction shows nothing over
# (eco_repair.tcl, one process a round). ECO_ROUNDS bounds the rounds of
# repair. What the extraction after the last one still shows, and an antenna
# miss left after the repairs of a round, are printed as an ECO WARNING and
# left to sign-off. ECO_SHIFT_HOLD=0 leaves out the hold repair under the
# shift constraints. The ECO's result becomes the routed database that the
# finish starts from.
ECO_DIR        := $(CURDIR)/build/eco
ECO_ROUNDS     ?= 3
ECO_SHIFT_HOLD ?= 1
ECO_SCRIPTS    := flow/scripts/eco_repair.tcl flow/scripts/views_spef.tcl flow/scripts/set_rc.tcl flow/scripts/lef_cuts.tcl
ECO_RUN        := ECO_SPEF_DIR=$(ECO_DIR) ECO_ROUNDS=$(ECO_ROUNDS) ECO_SHIFT_HOLD=$(ECO_SHIFT_HOLD) \
                  SHIFT_SDC=$(CURDIR)/flow/sdc/shift.sdc $(ORFS) run

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(ECO_SCRIPTS) $(FLOW_SDC)
	$(ORFS) route
	rm -rf $(ECO_DIR) $(FLOW_RESULTS)/5_4_eco*
	mkdir -p $(ECO_DIR)
	for round in $$(seq $$(($(ECO_ROUNDS) + 1))); do \
	  ECO_ROUND=$$round $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
	  if [ -e $(FLOW_RESULTS)/5_4_eco.odb ]; then break; fi; \
	done
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc

# FINISH
# Final database and netlist, extraction and report, GDS.
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.gds &: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) finish

# HAND-OFF VIEWS
VIEWS := $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v \
  $(foreach corner,slow typ fast,$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib $(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef) \
  $(foreach mode,func shift,$(VIEWS_DIR)/$(VIEWS_NAME)_$(mode).sdc)

views: $(VIEWS)

$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_NAME).v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_NAME).lef: $(FLOW_RESULTS)/6_final.odb flow/scripts/views_lef.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_lef.tcl RUN_LOG_NAME_STEM=7_views_lef

$(foreach corner,slow typ fast,$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef) &: $(FLOW_RESULTS)/6_final.odb flow/scripts/views_spef.tcl
	mkdir -p $(VIEWS_DIR)/work
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_spef.tcl RUN_LOG_NAME_STEM=7_views_spef

$(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: flow/sdc/%.sdc $(VIEWS_DIR)/$(VIEWS_NAME)_slow.spef flow/scripts/views_sdc.tcl
	VIEWS_MODE=$* $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_sdc_$*

$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_DIR)/$(VIEWS_NAME)_func.sdc flow/scripts/views_lib.tcl
	VIEWS_CORNER=$* $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_lib.tcl RUN_LOG_NAME_STEM=7_views_lib_$*

# MODEL AGAINST THE BLOCK
# The Liberty models beside the block's own timing under the models'
# conditions, for one port of each interface, one corner a session.
$(VIEWS_DIR)/work/compare_%.tsv: $(VIEWS_DIR)/$(VIEWS_NAME)_%.lib flow/scripts/views_compare.tcl
	VIEWS_CORNER=$* $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_compare.tcl RUN_LOG_NAME_STEM=7_views_compare_$*

.PHONY: views-compare
views-compare: $(foreach corner,slow typ fast,$(VIEWS_DIR)/work/compare_$(corner).tsv)
	python3 scripts/views_compare.py $(VIEWS_DIR) $(VIEWS_NAME) > $(VIEWS_DIR)/views_compare.txt; \
	  status=$$?; cat $(VIEWS_DIR)/views_compare.txt; exit $$status

# SIGN-OFF
# The sign-off command on the final database, then the grid check that reads
# its current files; beside them the other own checks and the model
# comparison. Every step runs even after another fails, each into its own
# log, and the target fails if any step did.
FINAL_CHECK_VARS = FLOORPLAN_DB=$(FLOW_RESULTS)/6_final.odb FLOORPLAN_STAGE=final \
  SCAN_DB=$(FLOW_RESULTS)/6_final.odb SRAM_DB=$(FLOW_RESULTS)/6_final.odb \
  RESET_NETLIST=$(FLOW_RESULTS)/6_final.v POWER_RUN=$(SIGNOFF_OUT) CHECKS_WORK=build/checks/final

signoff: finish views
	rm -rf $(SIGNOFF_LOGS)
	@status=0; \
	scripts/signoff_steps.sh $(SIGNOFF_LOGS) signoff signoff-run check-power-grid -- $(FINAL_CHECK_VARS) & command=$$!; \
	scripts/signoff_steps.sh $(SIGNOFF_LOGS) checks check-floorplan check-scan check-reset-x check-sram-clock views-compare -- $(FINAL_CHECK_VARS) & checks=$$!; \
	wait $$command || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_LOGS)/summary-signoff.txt $(SIGNOFF_LOGS)/summary-checks.txt; \
	exit $$status

# RECORD=1 writes the run's figures to runs/signoff.csv, to be committed
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) --out $(SIGNOFF_OUT)
