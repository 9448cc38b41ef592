# ============================================================================
# config.mk  OpenROAD-flow-scripts settings of nenagh_csc
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ---------------------------------------------------------------- design
export PLATFORM        = asap7
export DESIGN_NAME     = nenagh_csc
export DESIGN_NICKNAME = nenagh_csc
export NUM_CORES       = 8

# DESIGN_JSON chooses the revision. The block is laid out from revision 1.3
# (design_1_3.json), and design.json gives the base's netlist.
DESIGN_JSON ?= design_1_3.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/$(DESIGN_JSON)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/func.sdc

# The flow leaves test_mode and scan_en free in the functional constraints, so
# that its repair also covers the scan and clock-gate test paths.
export TEST_CONTROLS_FREE = 1

# ---------------------------------------------------------------- register files
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The register files ship no layout, so the GDS merge takes them empty.
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------- libraries and corners
# The first threshold gives the flops and clock buffers. DONT_USE_CELLS comes
# from make's command line (flow/flow.mk), because the platform overwrites it.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# ---------------------------------------------------------------- floorplan
# Core 189.54 x 126.36 um (3:2, 3510 sites by 468 rows), sized from the
# synthesis at 8 smoother taps for 53% utilization of cells, taps and macros
# (doc/specification.rst, section 11). The die adds four rows on every side.
export DIE_AREA            = 0 0 191.70 128.52
export CORE_AREA           = 1.08 1.08 190.62 127.44
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pin_place.tcl
export PDN_TCL             = $(FLOW_DIR)/power_grid.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY                = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/placement.tcl
export PRE_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/after_global_place.tcl

# ---------------------------------------------------------------- repair
# Hold is repaired 20 ps past zero. On the routed block of run 016 the flow's
# view, with both corners in one session, and sign-off's, one corner at a
# time, agree to 0.1 ps on the 200 worst endpoints (run 019), so the margin
# is not for that. It covers the shift from the global-route estimate at
# which repair works to the extracted wires, which took up to 17.4 ps of it
# in run 013 (fast corner, worst endpoint +2.6 ps after routing).
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# ---------------------------------------------------------------- routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------- clock tree, routing and finishing
# Kept in a file of its own, which only the later stages are keyed on.
include $(FLOW_DIR)/backend.mk
