# ============================================================================
# faults.toml  Planted faults for the project's own checks
# ============================================================================

# Each fault damages the faults check's copy of the routed, placed or source
# files that its own check reads, and the check must then fail with the
# line under says. The builds name the databases by relative path, so they
# write into the copy and never into the project's own build folder.

# ---------------------------------------------------------------- clock report
[[fault]]
name    = "clock_buffer_unfixed"
build   = "env ODB=build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb openroad -no_init -threads 2 -exit tests/cases/faults/clock_buffer_unfixed.tcl"
command = "make clock-report THREADS=2"
says    = "FAIL  insertion_sym"
needs   = ["build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb",
           "build/flow/results/asap7/nenagh_csc/pwr/7_pwr.spef"]

[[fault]]
name    = "vit_gate_bypassed"
build   = "env ODB=build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb openroad -no_init -threads 2 -exit tests/cases/faults/vit_gate_bypassed.tcl"
command = "make clock-report THREADS=2"
says    = "FAIL  gated_share"
needs   = ["build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb",
           "build/flow/results/asap7/nenagh_csc/pwr/7_pwr.spef"]

[[fault]]
name    = "phm_enable_delayed"
build   = "env ODB=build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb openroad -no_init -threads 2 -exit tests/cases/faults/phm_enable_delayed.tcl"
command = "make clock-report THREADS=2"
says    = "FAIL  enable_phm_ff"
needs   = ["build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb",
           "build/flow/results/asap7/nenagh_csc/pwr/7_pwr.spef"]

# ---------------------------------------------------------------- trunk plan
[[fault]]
name    = "sym_gate_moved"
build   = "env ODB=build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb openroad -no_init -threads 2 -exit tests/cases/faults/sym_gate_moved.tcl"
command = "make trunk-check THREADS=2"
says    = "FAIL  gate_sym"
needs   = ["build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb",
           "build/flow/results/asap7/nenagh_csc/pwr/7_pwr.spef"]

# ---------------------------------------------------------------- threshold share
[[fault]]
name    = "viterbi_slvt"
build   = "env ODB=build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb openroad -no_init -threads 2 -exit tests/cases/faults/viterbi_slvt.tcl"
command = "make vt-share THREADS=2"
says    = "FAIL  slvt_share"
needs   = ["build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb"]

# ---------------------------------------------------------------- scan
[[fault]]
name    = "shift_scan_enable_port"
patch   = "tests/cases/faults/shift_scan_enable_port.patch"
command = "env ODB=build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb openroad -no_init -threads 2 -exit scripts/shift_clocks.tcl"
says    = "scan flops have no scan_clk arrival"
needs   = ["build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb"]

[[fault]]
name    = "scan_enable_tied"
build   = "env ODB=build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb openroad -no_init -threads 2 -exit tests/cases/faults/scan_enable_tied.tcl"
command = "env THREADS=2 SCAN_INPUT=build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb scripts/scan_shift.sh"
says    = "SCAN SHIFT FAIL  16 chains"
needs   = ["build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb"]

# ---------------------------------------------------------------- reset
[[fault]]
name    = "valid_line_unreset"
patch   = "tests/cases/faults/valid_line_unreset.patch"
command = "scripts/xcheck.sh"
says    = "XCHECK FAIL"

# ---------------------------------------------------------------- floorplan
[[fault]]
name    = "cell_over_macro"
build   = "env PLACED_ODB=build/flow/results/asap7/nenagh_csc/base/3_place.odb openroad -no_init -threads 2 -exit tests/cases/faults/cell_over_macro.tcl"
command = "make check-floorplan"
says    = "FAIL  macro_keepout"
needs   = ["build/flow/results/asap7/nenagh_csc/base/3_place.odb",
           "build/flow/results/asap7/nenagh_csc/base/2_floorplan.odb"]

# ---------------------------------------------------------------- port registers
[[fault]]
name    = "port_register_moved"
build   = "env ODB=build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb openroad -no_init -threads 2 -exit tests/cases/faults/port_register_moved.tcl"
command = "make port-distance"
says    = "ports fail: 1 over"
needs   = ["build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb"]

# ---------------------------------------------------------------- spare cells
[[fault]]
name    = "spare_cluster_removed"
build   = "env ODB=build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb openroad -no_init -threads 2 -exit tests/cases/faults/spare_cluster_removed.tcl"
command = "make spare-check"
says    = "FAIL  reach"
needs   = ["build/flow/results/asap7/nenagh_csc/pwr/7_pwr.odb"]
