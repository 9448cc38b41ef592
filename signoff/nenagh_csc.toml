# ============================================================================
# nenagh_csc.toml  Sign-off configuration of the Nenagh-CSC block
# ============================================================================

include  = ["signoff/nenagh_csc.limits.toml", "signoff/nenagh_csc_common.toml", "signoff/faults.toml"]
design   = "design.json"
patience = 4

# ---------------------------------------------------------------- files
# This configuration judges the base RTL's function (lock, design, bench,
# coverage, mutants). The block is laid out from revision 1.3, so its layout
# is judged by signoff/nenagh_csc_1_3.toml, and the files below, the flow's
# databases, hold revision 1.3's netlist.
[vars]
results = "build/flow/results/asap7/nenagh_csc/base"
stage   = "7_eco"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/$stage.gds"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
