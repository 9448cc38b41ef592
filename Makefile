# ============================================================================
# Makefile  Build, test and sign-off targets of Nenagh-CSC
# ============================================================================

SHELL          := /bin/bash
SMOOTHER_TAPS  ?= 8
THREADS        ?= 8
SIGNOFF_CFG    := signoff/nenagh_csc.toml
LAYOUT_CFG     := signoff/nenagh_csc_1_3.toml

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
# The block is laid out from revision 1.3. The whole run rebuilds the flow to
# GDS with the ECO and power recovery stages, runs every check of the sign-off
# command on it, then the project's own checks on the routed database.
FINAL_ODB   := build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb
DESIGN_JSON ?= design_1_3.json

.PHONY: signoff own-checks

signoff: power-eco
	signoff run $(LAYOUT_CFG) -j $(THREADS) --record
	$(MAKE) own-checks

own-checks:
	$(MAKE) clock-report vt-share trunk-check port-distance spare-check ODB=$(FINAL_ODB)
	ODB=$(FINAL_ODB) openroad -no_init -exit scripts/shift_clocks.tcl
	SCAN_INPUT=$(FINAL_ODB) scripts/scan_shift.sh
	DESIGN_JSON=$(DESIGN_JSON) scripts/xcheck.sh
