# ============================================================================
# nenagh_csc.toml  Sign-off configuration of the Nenagh-CSC block
# ============================================================================

include  = ["signoff/nenagh_csc.limits.toml", "signoff/nenagh_csc_common.toml", "signoff/faults.toml"]
design   = "design.json"
patience = 4

# ---------------------------------------------------------------- files
# stage names the database under judgement. The routed one after the ECO is
# the default, and -D stage=3_place judges the placed one before routing.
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
