# Timing repair on the built tree, at SS and FF, then detailed placement
source flow/scripts/load.tcl
source flow/scripts/repair_constraints.tcl
read_db $flow_dir/4_1_cts.odb
set_parasitics
estimate_parasitics -placement
read_repair_constraints
apply_dont_use
source flow/scripts/scan_restitch.tcl

# Slew and capacitance, then setup, then hold. Setup repair is bounded in
# passes, since one pass over this block's failing endpoints takes minutes.
repair_design -slew_margin $::env(SLEW_MARGIN_PERCENT) -cap_margin $::env(SLEW_MARGIN_PERCENT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -sequence $::env(SETUP_MOVES) -max_passes $::env(REPAIR_PASSES) -skip_last_gasp
detailed_placement
estimate_parasitics -placement

# The HB delay cells are freed for hold only: the platform's fractional-drive
# ban covers them, and buffers alone would need several per SRAM input to
# make up the macros' 50 ps hold
read_hold_constraints
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
apply_dont_use

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $flow_dir/4_cts.odb

# Reports against the real SDC
read_signoff_constraints
estimate_parasitics -placement
set report $report_dir/4_cts_timing.txt
report_setup_hold $report
report_design_area
puts [exec head -4 $report]
