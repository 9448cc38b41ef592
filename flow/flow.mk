# ============================================================================
# flow.mk  OpenROAD-flow-scripts stages keyed on their inputs
# ============================================================================

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK    ?= $(FLOW_PROJECT)/build/flow
FLOW_KEYS    := $(FLOW_WORK)/keys
FLOW_CONFIG  := $(FLOW_PROJECT)/flow/config.mk

# The platform overwrites DONT_USE_CELLS in its own config.mk, so the list is
# given on the command line. DFFHQx4 has no scan twin. Synthesis also leaves
# SLVT out, because ABC would take it wherever it is faster and SLVT is held
# to 28% of cells; repair brings it in where a path needs it. Repair may size
# the rising-edge scan flops (SDFH), which would otherwise stay at x1 and get
# a buffer on every long output net; SDFL is kept out.
FLOW_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

FLOW_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

# ---------------------------------------------------------------- stage keys
# Each stage is keyed on the content of its inputs and on the key of the
# stage before it, never on file dates, so a fresh checkout reuses build/.
# This file itself is left out: only its cell lists reach the tools, and they
# are keyed as text. flow/backend.mk holds the settings from the clock tree
# on, so it is keyed into those stages alone and never reruns synthesis.
# Synthesis reads only the file list of design_1_3.json, so the list is keyed
# as text and the bench's entries in that file never rerun the flow.
FLOW_RTL := $(shell cd $(FLOW_PROJECT) && python3 -c 'import json; print(" ".join(json.load(open("design_1_3.json"))["files"]))')

flow_key = $(shell cd $(FLOW_PROJECT) && (echo '$(1)'; sha256sum $(2)) | sha256sum | cut -c1-16)

FLOW_SYNTH_KEY     := $(call flow_key,$(shell yosys -V) $(FLOW_SYNTH_DONT_USE) $(FLOW_RTL),$(FLOW_RTL) constraints/func.sdc flow/config.mk)
FLOW_FLOORPLAN_KEY := $(call flow_key,$(FLOW_SYNTH_KEY) $(shell openroad -version) $(FLOW_DONT_USE),flow/macro_place.tcl flow/pin_place.tcl flow/power_grid.tcl flow/scan_swap.tcl)
FLOW_PLACE_KEY     := $(call flow_key,$(FLOW_FLOORPLAN_KEY),flow/placement.tcl flow/port_registers.tcl flow/after_global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl)
FLOW_CTS_KEY       := $(call flow_key,$(FLOW_PLACE_KEY),flow/backend.mk flow/clock_trunk.tcl flow/clock_balance.tcl)
FLOW_ROUTE_KEY     := $(call flow_key,$(FLOW_CTS_KEY),flow/backend.mk flow/global_route.tcl)
FLOW_FINAL_KEY     := $(call flow_key,$(FLOW_ROUTE_KEY),flow/final_report.tcl)
FLOW_ECO_KEY       := $(call flow_key,$(FLOW_FINAL_KEY),flow/eco.tcl flow/eco_query.tcl flow/eco_recovery.tcl constraints/shift.sdc)

# A stage runs its ORFS steps only when its stored key differs or its result
# is gone.
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/nenagh_csc/base

define flow_stage
	@if [ "$$(cat $(FLOW_KEYS)/$(1) 2>/dev/null)" = "$(2)" ] && [ -f $(FLOW_RESULTS)/$(5) ]; then \
	  echo "$(1): up to date ($(2))"; \
	else \
	  rm -f $(FLOW_KEYS)/$(1) && \
	  $(FLOW_ORFS) DONT_USE_CELLS='$(4)' $(3) && \
	  mkdir -p $(FLOW_KEYS) && echo $(2) > $(FLOW_KEYS)/$(1); \
	fi
endef

# ---------------------------------------------------------------- stages
.PHONY: synth floorplan place cts route final gds eco

synth:
	$(call flow_stage,synth,$(FLOW_SYNTH_KEY),do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_SYNTH_DONT_USE),1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_KEY),do-floorplan,$(FLOW_DONT_USE),2_floorplan.odb)

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_KEY),do-place,$(FLOW_DONT_USE),3_place.odb)

cts: place
	$(call flow_stage,cts,$(FLOW_CTS_KEY),do-cts,$(FLOW_DONT_USE),4_cts.odb)

route: cts
	$(call flow_stage,route,$(FLOW_ROUTE_KEY),do-route,$(FLOW_DONT_USE),5_route.odb)

final: route
	$(call flow_stage,final,$(FLOW_FINAL_KEY),do-final,$(FLOW_DONT_USE),6_final.odb)

gds: final
	$(call flow_stage,gds,$(FLOW_FINAL_KEY),do-gds,$(FLOW_DONT_USE),6_final.gds)

# The ECO reads 6_final.odb and its SPEF and writes 7_eco.odb, .spef and .gds
# beside them. The klayout targets only refresh the layer file it streams with.
eco: gds
	$(call flow_stage,eco,$(FLOW_ECO_KEY),RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco do-klayout_tech do-klayout run,$(FLOW_DONT_USE),7_eco.gds)

# ---------------------------------------------------------------- power recovery
# Scan flops with slack move from LVT to RVT on the routed block
# (flow/power_recovery.tcl), in the pwr variant, which then holds 7_pwr.odb,
# .def, .spef, .gds and the synthesized netlist. It is the last stage, and
# sign-off judges its database.
FLOW_RESULTS_PWR := $(FLOW_WORK)/results/asap7/nenagh_csc/pwr
FLOW_POWER_KEY   := $(call flow_key,$(FLOW_ECO_KEY),flow/power_recovery.tcl flow/power_query.tcl flow/clock_trim.tcl)

.PHONY: power-eco

power-eco: eco
	@if [ "$$(cat $(FLOW_KEYS)/power_eco 2>/dev/null)" = "$(FLOW_POWER_KEY)" ] && [ -f $(FLOW_RESULTS_PWR)/7_pwr.gds ]; then \
	  echo "power-eco: up to date ($(FLOW_POWER_KEY))"; \
	else \
	  rm -f $(FLOW_KEYS)/power_eco && \
	  $(FLOW_ORFS) FLOW_VARIANT=pwr DONT_USE_CELLS='$(FLOW_DONT_USE)' BASE_RESULTS=$(FLOW_RESULTS) \
	    RUN_SCRIPT=$(FLOW_PROJECT)/flow/power_recovery.tcl RUN_LOG_NAME_STEM=7_pwr do-klayout_tech do-klayout run && \
	  mkdir -p $(FLOW_KEYS) && echo $(FLOW_POWER_KEY) > $(FLOW_KEYS)/power_eco; \
	fi
