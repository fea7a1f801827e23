# Liberty timing model of the final block at one corner (CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)

# One corner only: with several loaded, every view gets the slow corner's
# clock-to-output
set load_corners [list [string tolower $corner]]
source flow/scripts/load.tcl
read_db $flow_dir/6_final.odb
read_spef $flow_dir/6_final_$corner.spef

# The model is written from the resolved func SDC without any port driving
# cell, because the chip times its own drivers into the block's pins and a
# driver kept here is counted twice. On the clock port it moves every arc by
# the driver's delay, and on the data ports it moved the setup and hold arcs
# by 6 to 16 ps at SS (run F3b).
set source [open $handoff_dir/$::env(DESIGN)_func.sdc]
set model_sdc $flow_dir/6_4_model_func_$corner.sdc
set target [open $model_sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if {$dropped == 0} { error "no set_driving_cell found in the func SDC" }
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $handoff_dir/$::env(DESIGN)_$corner.lib
