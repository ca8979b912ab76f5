# ECO 1: CLIP STATUS
# The release's RTL, bench and flow stay as they are. The change is a pair of
# patches applied to a copy under build/, and a scripted ECO on the release's
# routed database in the flow variant eco1.

ECO1_SRC      := build/eco1/src
ECO1_PATCHES  := eco/rtl.patch eco/bench.patch
ECO1_CONFIG   := signoff/baldachin_sfb_eco1.toml
ECO1_DESIGN   := design_eco1.json
ECO1_RESULTS  := $(FLOW_WORK)/results/ihp-sg13g2/baldachin_sfb/eco1
ECO1_REPORTS  := $(FLOW_WORK)/reports/ihp-sg13g2/baldachin_sfb/eco1
ECO1_LOGS     := $(FLOW_WORK)/logs/ihp-sg13g2/baldachin_sfb/eco1
ECO1_RTL      := $(shell python3 -c \
  'import json; print(" ".join(f for f in json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_ORFS     := $(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO1_RTL))"
ECO1_SCRIPTS  := $(wildcard eco/scripts/*)
ECO1_SIGNOFF_OUT := build/signoff/baldachin_sfb_eco1
ECO1_VIEWS_DIR   := $(CURDIR)/build/eco1/views

.PHONY: eco1-src eco1-bench eco1-function eco1-synth eco1 eco1-views eco1-signoff-run

# PATCHED COPY
eco1-src: $(ECO1_SRC)/.applied

$(ECO1_SRC)/.applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco1-bench: $(ECO1_SRC)/.applied
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco1_bench

eco1-function: $(ECO1_SRC)/.applied
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/eco1_function

# PATCHED SYNTHESIS
# The release's synthesis settings on the patched copy, in a flow variant of
# its own.
eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v

$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1_SRC)/.applied $(FLOW_CONFIG) flow/sdc/func.sdc
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) synth

# PATCH ON THE ROUTED DATABASE
# The release's final database is copied in as this variant's start. The
# cones come from the patched synthesis, the predicted counts from both
# syntheses (build/eco1/prediction.txt).
ECO1_WORK   := $(CURDIR)/build/eco1
ECO1_ROUNDS ?= 3
ECO1_RUN    := ECO_CONES=$(ECO1_WORK)/cones.tcl ECO_REPORT=$(ECO1_WORK)/patch.txt \
               ECO_START_LIST=$(ECO1_WORK)/start_cells.txt ECO_FILL_LIST=$(ECO1_WORK)/fill_cells.txt ECO_FILL_DROPPED=$(ECO1_WORK)/fill_dropped.txt ECO_SPEF_DIR=$(ECO1_WORK)/spef \
               ECO_ROUNDS=$(ECO1_ROUNDS) RELEASE_SCRIPTS=$(CURDIR)/flow/scripts \
               SHIFT_SDC=$(CURDIR)/flow/sdc/shift.sdc $(ECO1_ORFS) run
ECO1_LIBS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

eco1: $(ECO1_RESULTS)/6_final.odb

$(ECO1_WORK)/cones.tcl: $(ECO1_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/6_final.odb \
    eco/changed_registers.txt eco/scripts/cone_patch.py eco/scripts/net_names.tcl
	mkdir -p $(ECO1_WORK)
	ECO_DB=$(FLOW_RESULTS)/6_final.odb ECO_NAMES=$(ECO1_WORK)/release_nets.txt \
	  openroad -no_init -no_splash -exit eco/scripts/net_names.tcl
	python3 eco/scripts/cone_patch.py $(ECO1_RESULTS)/1_2_yosys.v eco/changed_registers.txt \
	  --liberty $(ECO1_LIBS) --known-nets $(ECO1_WORK)/release_nets.txt \
	  --release $(FLOW_RESULTS)/1_2_yosys.v --out $@ | tee $(ECO1_WORK)/prediction.txt

$(ECO1_RESULTS)/5_eco1_patch.odb: $(ECO1_WORK)/cones.tcl eco/scripts/eco_patch.tcl eco/scripts/eco_guard.tcl $(FLOW_RESULTS)/6_final.odb
	cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_release.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_release.sdc
	$(ECO1_RUN) RUN_SCRIPT=$(CURDIR)/eco/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=5_eco1_patch

$(ECO1_RESULTS)/5_route.odb: $(ECO1_RESULTS)/5_eco1_patch.odb eco/scripts/eco_round.tcl eco/scripts/eco_guard.tcl
	rm -rf $(ECO1_WORK)/spef $(ECO1_RESULTS)/5_eco1_round_* $(ECO1_RESULTS)/5_route.odb
	for round in $$(seq $$(($(ECO1_ROUNDS) + 1))); do \
	  ECO_ROUND=$$round $(ECO1_RUN) RUN_SCRIPT=$(CURDIR)/eco/scripts/eco_round.tcl RUN_LOG_NAME_STEM=5_eco1_round_$$round || exit 1; \
	  if [ -e $(ECO1_RESULTS)/5_route.odb ]; then break; fi; \
	done

$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.gds &: $(ECO1_RESULTS)/5_route.odb
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO1_ORFS) do-gds

# HAND-OFF VIEWS OF THE ECO
# The release's view scripts on this variant's final database. The LEF
# abstract must come out equal to the release's.
ECO1_VIEWS_RUN := VIEWS_DIR=$(ECO1_VIEWS_DIR) $(ECO1_ORFS) run
ECO1_VIEWS     := $(subst $(VIEWS_DIR),$(ECO1_VIEWS_DIR),$(VIEWS))

eco1-views: $(ECO1_VIEWS) $(ECO1_WORK)/lef_compare.txt

$(ECO1_VIEWS_DIR)/$(VIEWS_NAME).gds: $(ECO1_RESULTS)/6_final.gds
	mkdir -p $(ECO1_VIEWS_DIR)
	cp $< $@

$(ECO1_VIEWS_DIR)/$(VIEWS_NAME).v: $(ECO1_RESULTS)/6_final.v
	mkdir -p $(ECO1_VIEWS_DIR)
	cp $< $@

$(ECO1_VIEWS_DIR)/$(VIEWS_NAME).lef: $(ECO1_RESULTS)/6_final.odb flow/scripts/views_lef.tcl
	mkdir -p $(ECO1_VIEWS_DIR)/work
	$(ECO1_VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_lef.tcl RUN_LOG_NAME_STEM=7_views_lef

$(foreach corner,slow typ fast,$(ECO1_VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef) &: $(ECO1_RESULTS)/6_final.odb flow/scripts/views_spef.tcl
	mkdir -p $(ECO1_VIEWS_DIR)/work
	$(ECO1_VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_spef.tcl RUN_LOG_NAME_STEM=7_views_spef

$(ECO1_VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: flow/sdc/%.sdc $(ECO1_VIEWS_DIR)/$(VIEWS_NAME)_slow.spef flow/scripts/views_sdc.tcl
	VIEWS_MODE=$* $(ECO1_VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_sdc_$*

$(ECO1_VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(ECO1_VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(ECO1_VIEWS_DIR)/$(VIEWS_NAME)_func.sdc flow/scripts/views_lib.tcl
	VIEWS_CORNER=$* $(ECO1_VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_lib.tcl RUN_LOG_NAME_STEM=7_views_lib_$*

$(ECO1_WORK)/lef_compare.txt: $(VIEWS_DIR)/$(VIEWS_NAME).lef $(ECO1_VIEWS_DIR)/$(VIEWS_NAME).lef
	@if cmp -s $^; then \
	  echo "LEF abstract of the ECO equals the release's: $$(md5sum < $<)" | tee $@; \
	else \
	  diff $^ | head -n 40; rm -f $@; echo "LEF abstract of the ECO differs from the release's"; exit 1; \
	fi

# CLIP PROOF
# The bench cannot see from the ports whether a clear loses to a set in the
# same cycle, so the sticky bits are proved on the patched register file, and
# the proof must fail on a copy where the clear wins.
.PHONY: eco1-formal
eco1-formal: $(ECO1_SRC)/.applied
	tests/formal/clip/run.sh $(ECO1_SRC)/rtl build/eco1/formal/proof
	tests/cases/clip_formal/run.sh build/eco1/formal/clear_wins

# MODEL AGAINST THE BLOCK
# The ECO's Liberty models beside the ECO block's own timing under the
# models' conditions, for one port of each interface, one corner a session.
$(ECO1_VIEWS_DIR)/work/compare_%.tsv: $(ECO1_VIEWS_DIR)/$(VIEWS_NAME)_%.lib flow/scripts/views_compare.tcl
	VIEWS_CORNER=$* $(ECO1_VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_compare.tcl RUN_LOG_NAME_STEM=7_views_compare_$*

.PHONY: eco1-views-compare
eco1-views-compare: $(foreach corner,slow typ fast,$(ECO1_VIEWS_DIR)/work/compare_$(corner).tsv)
	python3 scripts/views_compare.py $(ECO1_VIEWS_DIR) $(VIEWS_NAME) > build/eco1/views_compare.txt; \
	  status=$$?; cat build/eco1/views_compare.txt; exit $$status

# PICTURE OF THE CHANGE
# New flops red, cone cells green, repair buffers orange, diodes grey, macros
# blue; each new cell is drawn as a 12 um square.
.PHONY: eco1-picture
eco1-picture: $(ECO1_RESULTS)/6_final.odb eco/scripts/eco_cells.tcl scripts/eco_png.py
	ECO_DB=$(ECO1_RESULTS)/6_final.odb ECO_START_LIST=build/eco1/start_cells.txt ECO_CELLS=build/eco1/cells.tsv \
	  openroad -no_init -no_splash -threads 1 -exit eco/scripts/eco_cells.tcl
	ECO_CELLS=build/eco1/cells.tsv ECO_PNG=runs/eco1_cells.png klayout -zz -r scripts/eco_png.py

# SIGN-OFF OF THE ECO
eco1-signoff-run:
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) --out $(ECO1_SIGNOFF_OUT)

# The ECO database and its views, as one step of make signoff
.PHONY: eco1-build
eco1-build: eco1 eco1-views
