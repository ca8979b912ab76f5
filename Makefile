# Baldachin-SFB build, checks and sign-off; run from the project's root.

SIGNOFF_CONFIG := signoff/baldachin_sfb.toml
SIGNOFF_JOBS ?= 8
HB_TAPS ?= 11

.PHONY: help package check-package function bench coverage mutants ci ci-function ci-flow

help:
	@echo "make function       lock, design, bench, mutants and coverage checks (sign-off)"
	@echo "make bench          lock, design and bench only"
	@echo "make place          flow through placement"
	@echo "make early          early sign-off on the placed database"
	@echo "make check-floorplan floorplan and scan targets on the placed database"
	@echo "make signoff        the whole flow to GDS, the whole sign-off and own checks"
	@echo "make formal-clip    proof of the CLIP sticky bits, and its bad case"
	@echo "make ci             everything CI runs"

# GENERATED RTL
package:
	cd model && python3 gen_pkg.py --taps $(HB_TAPS) --out ../rtl/sfb_pkg.sv

check-package:
	mkdir -p build/generated
	cd model && python3 gen_pkg.py --taps $$(sed -n 's/.*parameter int HB_TAPS = \([0-9]*\);/\1/p' ../rtl/sfb_pkg.sv) --out ../build/generated/sfb_pkg.sv
	diff -u rtl/sfb_pkg.sv build/generated/sfb_pkg.sv

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

include flow.mk
include checks.mk
include backend.mk

# CI
ci:
	bash scripts/ci.sh

# LAYOUT PICTURE
# runs/layout.png is made by this target from the placed database
LAYOUT_DB ?= build/flow/results/ihp-sg13g2/baldachin_sfb/base/3_place.odb
layout-png:
	mkdir -p build/picture
	echo "read_db $(LAYOUT_DB)" > build/picture/write_def.tcl
	echo "write_def build/picture/layout.def" >> build/picture/write_def.tcl
	openroad -no_init -no_splash -exit build/picture/write_def.tcl
	LAYOUT_DEF=build/picture/layout.def LAYOUT_PNG=runs/layout.png \
	  LAYOUT_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef" \
	  klayout -zz -r scripts/layout_png.py
