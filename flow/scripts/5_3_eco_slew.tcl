# Timing ECO on the routed database, slew after the hold swaps. A hold pass
# moves a cell to RVT where its setup slack allows, without looking at the
# slew that it drives: in run F8 the flop record[52] went to RVT after the
# slew swaps and drove four pins of its scan hop to 344 ps at SS. Here the
# drivers of nets over ECO_SLEW_PS at SS move to SLVT again, and the hold that
# this reopens is left to the delay cells of 5_3_eco_buffers.tcl. A net over
# the bound whose driver is SLVT already is listed in 5_3_eco_slow_nets.txt,
# for 5_3_eco_buffers.tcl to buffer at its loads.
source flow/scripts/load.tcl
source flow/scripts/repair_constraints.tcl
source flow/scripts/slew_swap.tcl
read_db $flow_dir/5_3_eco.odb
set block [ord::get_db_block]
set_parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/5_3_eco.spef
}
read_repair_constraints

lassign [slew_swap $block $::env(ECO_SLEW_PS) 1] slow_nets swapped_drivers left_nets
puts "ECO slew after hold: $slow_nets nets over $::env(ECO_SLEW_PS) ps at SS, [llength $swapped_drivers] drivers moved to SLVT: $swapped_drivers"
puts "ECO slew after hold: [llength $left_nets] nets with an SLVT driver, to buffer: $left_nets"
set handle [open $flow_dir/5_3_eco_slow_nets.txt w]
foreach name $left_nets { puts $handle $name }
close $handle

write_db $flow_dir/5_3_eco.odb
