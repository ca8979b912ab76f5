# Baldachin-SFB build, checks and sign-off; run from the project's root.

SIGNOFF_CONFIG := signoff/baldachin_sfb.toml
SIGNOFF_JOBS ?= 8
HB_TAPS ?= 15

.PHONY: help package check-package function bench coverage mutants ci ci-function ci-flow

help:
	@echo "make function       lock, design, bench and mutants checks (sign-off)"
	@echo "make bench          lock, design and bench only"
	@echo "make place          flow through placement"
	@echo "make early          early sign-off on the placed database"
	@echo "make check-floorplan floorplan and scan targets on the placed database"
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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function

include flow.mk
include checks.mk

# CI
ci:
	bash scripts/ci.sh
