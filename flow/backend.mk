# ============================================================================
# backend.mk  Clock tree, routing and finishing settings
# ============================================================================

# ---------------------------------------------------------------- clock tree
# The trunk, gates and ungated branches are placed by clock_trunk.tcl, which
# also sets CTS_ARGS. Timing is repaired only after the SDC has been read
# again on the built tree, in clock_balance.tcl.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The global router gives clock nets that drive no register (the trunk, the
# gates' inputs and the upper levels of each tree) a layer range of their
# own. M6 and M7 have about 60% of the resistance per um of M4 and M5, and
# M7 is also the layer of the block's supply pins.
export MIN_CLK_ROUTING_LAYER = M6

# SDC_FILE is unset by the time POST_CTS_TCL runs.
export NENAGH_SDC       = $(PROJECT_DIR)/constraints/func.sdc
export NENAGH_SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc

# An input gates the phm clock ahead of the port budgets' reference pin, and
# report_checks -from such an input does not end.
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------- global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# ---------------------------------------------------------------- finishing
# Static IR drop is judged at sign-off with 2 mW a register file, so the
# stock report's own analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
