# ============================================================================
# Makefile  Build, test and sign-off targets of Nenagh-CSC
# ============================================================================

SHELL          := /bin/bash
SMOOTHER_TAPS  ?= 8
THREADS        ?= 8
SIGNOFF_CFG    := signoff/nenagh_csc.toml

.PHONY: all test bench mutants coverage early check ci signoff model

all: test

-include model/model.mk
-include flow/flow.mk
-include scripts/own_checks.mk
-include scripts/port_distance.mk
-include scripts/handoff.mk

# ---------------------------------------------------------------- function
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CFG) --only coverage --out build/signoff/coverage

test: bench

# ---------------------------------------------------------------- continuous integration
ci:
	scripts/ci.sh

# ---------------------------------------------------------------- own checks
.PHONY: check-floorplan xcheck

check-floorplan:
	openroad -no_init -exit scripts/check_floorplan.tcl

xcheck:
	scripts/xcheck.sh

.PHONY: scan-shift
scan-shift:
	scripts/scan_shift.sh

.PHONY: shift-clocks
shift-clocks:
	openroad -no_init -exit scripts/shift_clocks.tcl

# ---------------------------------------------------------------- sign-off
# The whole run rebuilds the flow to GDS, runs every check of the sign-off
# command on it, then the project's own checks on the routed database.
FINAL_ODB := build/flow/results/asap7/nenagh_csc/base/7_eco.odb

.PHONY: signoff own-checks

signoff: eco
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --record
	$(MAKE) own-checks

own-checks:
	$(MAKE) clock-report vt-share trunk-check port-distance spare-check ODB=$(FINAL_ODB)
	ODB=$(FINAL_ODB) openroad -no_init -exit scripts/shift_clocks.tcl
	SCAN_INPUT=$(FINAL_ODB) scripts/scan_shift.sh
	DESIGN_JSON=$(DESIGN_JSON) scripts/xcheck.sh

# Revision 1.3: the metal-only change on the base's routed block, its whole
# sign-off run and the own checks on it.
FINAL_ODB_1_3 := build/flow/results/asap7/nenagh_csc/rev_1_3/8_metal.odb
DESIGN_JSON   ?= design.json

.PHONY: signoff-1-3
signoff-1-3: metal-eco
	signoff run signoff/nenagh_csc_1_3.toml -j $(THREADS) --record
	$(MAKE) own-checks FINAL_ODB=$(FINAL_ODB_1_3) DESIGN_JSON=design_1_3.json

.PHONY: handoff-1-3
handoff-1-3:
	$(MAKE) handoff ODB=$(FINAL_ODB_1_3) HANDOFF=build/handoff_1_3
