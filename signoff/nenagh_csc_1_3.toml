# ============================================================================
# nenagh_csc_1_3.toml  Sign-off configuration of the laid-out block
# ============================================================================

include  = ["signoff/nenagh_csc.limits.toml", "signoff/nenagh_csc_common.toml", "signoff/faults.toml"]
design   = "design_1_3.json"
patience = 4

# ---------------------------------------------------------------- files
# The block is laid out from revision 1.3, and the database after power
# recovery is the default. -D results=... -D stage=7_eco judges the one
# before it, and -D stage=3_place with the base results the placed one.
[vars]
results = "build/flow/results/asap7/nenagh_csc/pwr"
stage   = "7_pwr"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/$stage.gds"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload,revision=1.3"
