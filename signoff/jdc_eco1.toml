# Sign-off configuration of ECO 1 on release 1.2: spare gates and decap fill on
# release 1.2's routed database, under the same limits
include = ["signoff/jdc.limits.toml", "signoff/jdc.common.toml"]
design = "design.json"
patience = 4

# The ECO's folder; a trial in another folder is judged with -D eco_dir=...
[vars]
eco_dir = "build/eco1/flow"

[files]
synth = "build/flow/1_synth.v"
odb = "$eco_dir/6_final.odb"
gds = "$eco_dir/6_final.gds"

# Modes, each with its own SDC
[[mode]]
name = "func"
sdc = ["flow/constraints/jdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/jdc_shift.sdc"]

# The start is release 1.2's routed database before fill, as make builds it
[frozen]
start = "build/flow/5_3_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare groups are new cells by design: gates and an unclocked scan flip-flop with every input on the group's own tie net and every output open"

# No cell of release 1.2 moves or goes, and only the tie nets are routed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# One tie net a group. A group has 12 cells, of which the frozen check
# counts 11 in cells_added (106 groups gave 1,166 in run X11).
[[goal]]
figure = "nets_beyond_tie_nets"
value = "nets_rerouted - cells_added / 11"
max = 0
