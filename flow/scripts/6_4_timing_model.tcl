# Liberty timing model of the final block at one corner (CORNER) in one mode (MODE)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
if {$mode ni {func shift}} { error "unknown mode $mode" }

# One corner only: with several loaded, every view gets the slow corner's
# clock-to-output
set load_corners [list [string tolower $corner]]
source flow/scripts/load.tcl
read_db $flow_dir/6_final.odb
read_spef $flow_dir/6_final_$corner.spef

# The model is written from the resolved SDC of its mode without any port
# driving cell, because the chip times its own drivers into the block's pins
# and a driver kept here is counted twice. On the clock port it moves every
# arc by the driver's delay, and on the data ports it moved the setup and hold
# arcs by 6 to 16 ps at SS (run F3b).
# In shift mode scan_en is left free and test_mode stays at 1. Every clock
# gate's SE pin is on scan_en, and the timer passes no clock edge through a
# gate whose SE is held at 1, so held scan_en would leave the gated flops, and
# the chains through them, without arcs.
set source [open $handoff_dir/$::env(DESIGN)_$mode.sdc]
set model_sdc $flow_dir/6_4_model_${mode}_$corner.sdc
set target [open $model_sdc w]
set dropped 0
set scan_enable 0
set test_mode 0
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  if {$mode eq "shift" && [regexp {^set_case_analysis 1 \[get_ports \{scan_en\}\]$} $line]} {
    incr scan_enable
    continue
  }
  if {[regexp {^set_case_analysis 1 \[get_ports \{test_mode\}\]$} $line]} {
    incr test_mode
  }
  puts $target $line
}
close $source
close $target
if {$dropped == 0} { error "no set_driving_cell found in the $mode SDC" }
if {$mode eq "shift" && ($scan_enable != 1 || $test_mode != 1)} {
  error "the shift SDC must hold scan_en and test_mode at 1 once each"
}
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set name [expr {$mode eq "func" ? "$::env(DESIGN)_$corner" : "$::env(DESIGN)_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name $::env(DESIGN) $handoff_dir/$name.lib
