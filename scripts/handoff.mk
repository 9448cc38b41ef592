# ============================================================================
# handoff.mk  Hand-off views of the routed block
# ============================================================================

ODB             ?= build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb
HANDOFF         ?= build/handoff
HANDOFF_JOBS    ?= 2
HANDOFF_THREADS ?= 2

HANDOFF_NAME    := nenagh_csc
HANDOFF_STEM    := $(basename $(ODB))
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_LOGS    := $(HANDOFF_WORK)/logs
HANDOFF_SPEF    := $(HANDOFF)/$(HANDOFF_NAME).spef
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF

HANDOFF_ENV = ODB=$(abspath $(ODB)) SPEF=$(abspath $(HANDOFF_SPEF)) DESIGN=$(HANDOFF_NAME) \
              HANDOFF=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
              HANDOFF_LIBRARIES=$(abspath $(HANDOFF_WORK))/libraries.txt

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA      = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# ---------------------------------------------------------------- step runner
# $(call handoff_run,STEP,COMMAND) runs one step into its own log and keeps
# its time in seconds. A failing step prints the end of its log and stops make.
define handoff_run
	@echo "handoff: $(1)"
	@start=$$(date +%s); \
	if ( $(2) ) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $(HANDOFF_LOGS)/times.txt; \
	else \
	  tail -n 20 $(HANDOFF_LOGS)/$(1).log; \
	  echo "HANDOFF FAIL  $(1), log in $(HANDOFF_LOGS)/$(1).log"; \
	  exit 1; \
	fi
endef

# ---------------------------------------------------------------- entry
# The folder is emptied first and every view is rebuilt. Targets below have
# order-only prerequisites, so nothing is skipped or redone on file dates.
.PHONY: handoff handoff-build

handoff:
	@case "$(abspath $(HANDOFF))/" in \
	  $(CURDIR)/build/?*/) ;; \
	  *) echo "HANDOFF FAIL  HANDOFF=$(HANDOFF) is not a folder under build/"; exit 1 ;; \
	esac
	@test -f $(ODB) || { echo "HANDOFF FAIL  $(ODB) is missing"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)
	date +%s > $(HANDOFF_LOGS)/start.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_JOBS) \
	  ODB=$(ODB) HANDOFF=$(HANDOFF) handoff-build

handoff-build: $(HANDOFF)/README.txt

# ---------------------------------------------------------------- libraries
$(HANDOFF_WORK)/libraries.txt:
	$(call handoff_run,libraries,env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	  make --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-MACRO_LIBS \
	  > $@.partial && mv $@.partial $@ && cat $@)

# ---------------------------------------------------------------- GDS and SPEF
# Both are copies of the files that the flow wrote beside the database.
$(HANDOFF)/$(HANDOFF_NAME).gds:
	$(call handoff_run,gds,cp $(HANDOFF_STEM).gds $@.partial && cmp $(HANDOFF_STEM).gds $@.partial && mv $@.partial $@)

$(HANDOFF_SPEF):
	$(call handoff_run,spef,cp $(HANDOFF_STEM).spef $@.partial && cmp $(HANDOFF_STEM).spef $@.partial && mv $@.partial $@)

# ---------------------------------------------------------------- LEF and netlists
$(HANDOFF_WORK)/views.done:
	$(call handoff_run,views,$(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)
	@touch $@

$(HANDOFF)/lef_check.txt: | $(HANDOFF_WORK)/views.done
	$(call handoff_run,lef_check,python3 scripts/handoff_lef_check.py \
	  $(HANDOFF)/$(HANDOFF_NAME).lef $(HANDOFF_WORK)/pins.txt)
	@cp $(HANDOFF_LOGS)/lef_check.log $@
	@cat $@

# ---------------------------------------------------------------- stand-alone SDC
# One file for each mode and corner, each measured in a session that loads
# its corner alone, because the register nearest the mean clock arrival
# differs between corners. Worst slack per mode and corner: the source SDC on
# the database in openroad, as sign-off reads it, and the stand-alone SDC on
# the hand-off netlist in sta. The source session also measures the clock
# arrival at the registers.
define handoff_sdc_rule
$(HANDOFF_WORK)/sdc_$(1)_$(2).done: | $(HANDOFF_WORK)/libraries.txt $(HANDOFF_SPEF)
	$$(call handoff_run,sdc_$(1)_$(2),MODE=$(1) CORNER=$(2) \
	  $$(HANDOFF_ENV) $$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
	@touch $$@

$(HANDOFF_WORK)/original_$(1)_$(2).txt: | $(HANDOFF_WORK)/sdc_$(1)_$(2).done
	$$(call handoff_run,original_$(1)_$(2),VIEW=original MODE=$(1) CORNER=$(2) \
	  $$(HANDOFF_ENV) $$(HANDOFF_OPENROAD) scripts/handoff_slack.tcl)

$(HANDOFF_WORK)/handoff_$(1)_$(2).txt: | $(HANDOFF_WORK)/sdc_$(1)_$(2).done $(HANDOFF_WORK)/views.done
	$$(call handoff_run,handoff_$(1)_$(2),VIEW=handoff MODE=$(1) CORNER=$(2) \
	  $$(HANDOFF_ENV) $$(HANDOFF_STA) scripts/handoff_slack.tcl)

HANDOFF_ORIGINAL += $(HANDOFF_WORK)/original_$(1)_$(2).txt
HANDOFF_SLACK    += $(HANDOFF_WORK)/original_$(1)_$(2).txt $(HANDOFF_WORK)/handoff_$(1)_$(2).txt
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

$(HANDOFF)/sdc_check.txt: | $(HANDOFF_SLACK)
	$(call handoff_run,sdc_check,python3 scripts/handoff_report.py sdc $(HANDOFF))
	@cat $@

$(HANDOFF)/clocks.txt: | $(HANDOFF_ORIGINAL)
	$(call handoff_run,clocks,python3 scripts/handoff_report.py clocks $(HANDOFF))
	@cat $@

# ---------------------------------------------------------------- timing models
# work/model.sdc comes from the functional SDC session at SS.
define handoff_model_rule
$(HANDOFF)/$(HANDOFF_NAME)_$(2).lib: | $(HANDOFF_WORK)/sdc_func_SS.done
	$$(call handoff_run,model_$(1),CORNER=$(1) $$(HANDOFF_ENV) $$(HANDOFF_OPENROAD) scripts/handoff_model.tcl)

$(HANDOFF_WORK)/model_$(1).txt: | $(HANDOFF)/$(HANDOFF_NAME)_$(2).lib $(HANDOFF_WORK)/views.done
	$$(call handoff_run,model_check_$(1),CORNER=$(1) $$(HANDOFF_ENV) $$(HANDOFF_STA) scripts/handoff_model_check.tcl)

HANDOFF_MODEL += $(HANDOFF_WORK)/model_$(1).txt
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(corner),$(shell echo $(corner) | tr A-Z a-z))))

$(HANDOFF)/model_check.txt: | $(HANDOFF_MODEL)
	$(call handoff_run,model_report,python3 scripts/handoff_report.py model $(HANDOFF))
	@cat $@

# ---------------------------------------------------------------- summary
$(HANDOFF)/README.txt: | $(HANDOFF)/$(HANDOFF_NAME).gds $(HANDOFF)/lef_check.txt \
                         $(HANDOFF)/sdc_check.txt $(HANDOFF)/clocks.txt $(HANDOFF)/model_check.txt
	python3 scripts/handoff_report.py readme $(HANDOFF) $(ODB)
	@cat $@
