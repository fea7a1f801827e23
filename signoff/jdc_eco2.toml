# Sign-off configuration of ECO 2 on ECO 1: every scan output gated by
# test_mode through a spare AND function, in metal only, under the same limits
include = ["signoff/jdc.limits.toml", "signoff/jdc.common.toml"]
design = "design.json"
patience = 4

# The ECO's folder; a trial in another folder is judged with -D eco2_dir=...
[vars]
eco2_dir = "build/eco2/flow"
start_dir = "build/eco1/flow"

[files]
synth = "build/flow/1_synth.v"
odb = "$eco2_dir/6_final.odb"
gds = "$eco2_dir/6_final.gds"

# Modes, each with its own SDC
[[mode]]
name = "func"
sdc = ["flow/constraints/jdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/jdc_shift.sdc"]

# The start is ECO 1's final database, as make builds it
[frozen]
start = "$start_dir/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["scan_out*"]
reason = "every scan_out now comes from its chain's end through a spare AND function of ECO 1 with test_mode (the check names the change by port); the spares that the gates use follow ECO 1's placement and are listed in build/eco2/flow/reports/eco2_1_scan_gates.txt"

# Metal only: no cell added, moved, removed or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the change needs: for each of the 16 chains its end net and
# the new net from its gate to the output buffer, the test_mode net, and the
# tie nets of the groups whose spares are used, at most 7 (SCAN_GATE_GROUPS)
[[goal]]
figure = "nets_rerouted"
max = 40
