# Timing ECO on the routed database, first half: Vt swaps for setup found on
# extracted parasitics and written as a list. The flavours of a cell share one
# footprint and pin layout, so the routing can stay as it is.
source flow/scripts/load.tcl
source flow/scripts/repair_constraints.tcl
source flow/scripts/clock_balance.tcl
source flow/scripts/clock_trim.tcl
source flow/scripts/slew_swap.tcl
read_db $flow_dir/5_2_detail_route.odb
set_parasitics

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/5_3_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/5_3_eco.spef
}
read_repair_constraints
apply_dont_use

set report $report_dir/5_3_eco_before.txt
report_setup_hold $report 0
puts "ECO, before:"
puts [exec head -4 $report]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The swaps keep the routing; the hold cells of the last step
# (5_3_eco_buffers.tcl) are the only change that is routed again.
#
# A swap calls the global router's netlist callback, which crashes unless the
# router has its own state, so an incremental global route is opened first.
# With it open, the router takes the wires off every net of a swapped cell
# (1,570 nets in run F3), so this session only finds the swaps, and
# 5_3_eco_apply.tcl makes them on the routed database in a session of its own.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Chained branches that routing left late lose delay buffers (the plan only;
# 5_3_eco_buffers.tcl takes them out). Then branches that routing left early
# move to slower Vt, counting the trimmed branches as the plan makes them, so
# that the setup and hold work below sees the clock nearly as it will be.
lassign [clock_trim_plan [$block findNet clk_trunk_net_2] $::env(CLOCK_TRIM_TARGET_PS) \
  $flow_dir/5_3_eco_trim.txt] ::balance_offsets ::balance_removed
clock_balance [$block findNet clk_trunk_net_2] $::env(CLOCK_BALANCE_SPREAD_PS) $::env(CLOCK_BALANCE_SLEW_PS)

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -sequence vt_swap \
  -max_passes $::env(REPAIR_PASSES) -skip_last_gasp

# Slew: drivers of pins over ECO_SLEW_PS at SS move to SLVT
lassign [slew_swap $block $::env(ECO_SLEW_PS) 0] slow_nets swapped_drivers
puts "ECO: $slow_nets nets over $::env(ECO_SLEW_PS) ps of slew, [llength $swapped_drivers] drivers moved to SLVT"

set report $report_dir/5_3_eco_setup_swaps.txt
report_setup_hold $report 0
puts "ECO, after the setup and slew swaps, on the parasitics from before:"
puts [exec head -4 $report]

set swaps [open $flow_dir/5_3_eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "ECO added $name" }
  set master [[$inst getMaster] getName]
  if {$master eq [dict get $before $name]} continue
  puts $swaps [list $name [dict get $before $name] $master]
  incr count
}
close $swaps
if {[dict size $before] != [llength [$block getInsts]]} { error "ECO removed cells" }
puts "ECO: $count swaps found"

exec openroad -no_init -exit -threads $::env(THREADS) flow/scripts/5_3_eco_apply.tcl >@ stdout 2>@ stderr
