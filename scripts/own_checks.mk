# ============================================================================
# own_checks.mk  Clock, threshold and trunk plan checks on a database
# ============================================================================

# ODB names the database, SPEF its extracted parasitics. The flow writes the
# SPEF beside 7_eco.odb and 7_pwr.odb, and a database without one is estimated.
ODB       ?= build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb
SPEF      ?= $(wildcard $(basename $(ODB)).spef)
SPEF_FAST ?=

OWN_CHECK = ODB=$(ODB) SPEF=$(SPEF) SPEF_FAST=$(SPEF_FAST) \
            openroad -no_init -threads $(THREADS) -exit

.PHONY: clock-report vt-share trunk-check trunk-plan spare-check

clock-report:
	$(OWN_CHECK) scripts/clock_report.tcl

vt-share:
	$(OWN_CHECK) scripts/vt_share.tcl

spare-check:
	ODB=$(ODB) openroad -no_init -exit scripts/spare_check.tcl

trunk-check:
	PLAN=check $(OWN_CHECK) scripts/clock_report.tcl

# Rewrites doc/trunk_plan.rst from the database.
trunk-plan:
	PLAN=write $(OWN_CHECK) scripts/clock_report.tcl

# Draws the VDD drop map of the last whole sign-off run into doc/images.
.PHONY: ir-map
ir-map:
	python3 scripts/ir_map.py build/signoff/nenagh_csc_1_3/ir/VDD.voltage.csv 0.63 2 doc/images/ir-vdd.png
