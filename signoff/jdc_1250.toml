# Sign-off configuration of the 1.25 GHz grade: the grade's own limits, the
# settings that it shares with release 1.2, and release 1.4's outline and pins
include = ["signoff/jdc_1250.limits.toml", "signoff/jdc.common.toml"]
design = "design_1250.json"
patience = 4

[vars]
grade_dir = "build/grade/flow"
start_dir = "build/eco2/flow"

[files]
synth = "$grade_dir/1_synth.v"
odb = "$grade_dir/6_final.odb"
gds = "$grade_dir/6_final.gds"

# Modes, each with its own SDC
[[mode]]
name = "func"
sdc = ["flow/constraints/jdc_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/jdc_shift.sdc"]

# The grade replaces release 1.4 in any slot of the chip, so its ports, pin
# shapes, pin order and outline must equal release 1.4's final database
[frozen]
start = "$start_dir/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade is a drop-in for release 1.4: the chip places either in each of its sixteen slots with the same floorplan"

# The grade's own directed runs: live line 0 with its last reference beat six
# and five cycles ahead, and interpolator and deblur coefficients that reach
# every Booth digit
[[extra_bench]]
top = "jdc_1250_extra_tb"
files = ["tests/jdc_1250_extra_tb.sv"]
plusargs = ["+test=deadline +lead=6", "+test=deadline +lead=5", "+test=booth"]

# Register accesses in live traffic and across resets, settings written on a
# disabled channel among short lines, as in the release
[[extra_bench]]
top = "jdc_access_tb"
files = ["tests/jdc_access_tb.sv"]
plusargs = ["+test=disable", "+test=disable +stuck", "+test=status", "+test=port_reset", "+test=core_reset +at=ack",
            "+test=core_reset +at=sample", "+test=disabled_write", "+test=disabled_write +stuck"]
