# Sign-off configuration of the channel block; the limits come from the specification
include = ["signoff/jdc.limits.toml", "signoff/jdc.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes, each with its own SDC
[[mode]]
name = "func"
sdc = ["flow/constraints/jdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/jdc_shift.sdc"]
