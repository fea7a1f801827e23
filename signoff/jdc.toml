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

# Register accesses in live traffic and across resets: a disable and a STATUS
# clear among short lines back to back, settings written on a disabled channel
# in the same traffic, a held SEARCH write that meets a register-port reset,
# and a read whose acknowledge meets a core reset
[[extra_bench]]
top = "jdc_access_tb"
files = ["tests/jdc_access_tb.sv"]
plusargs = ["+test=disable", "+test=disable +stuck", "+test=status", "+test=port_reset", "+test=core_reset +at=ack",
            "+test=core_reset +at=sample", "+test=disabled_write", "+test=disabled_write +stuck"]
