# Libraries, corners and parasitics shared by the OpenROAD stages
set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# The FF and SS views of some cells group their arcs differently, and some
# views carry timing groups on output pins; neither loses an arc
suppress_message STA 1111
suppress_message STA 1212

# Corners: SS and FF, unless the sourcing script sets load_corners first (a
# session that loads one corner, such as TT for the clock-pin slew, or one
# corner's timing model). Each corner reads the views named by the setting
# <CORNER>_LIBS, then the macros'. The standard cells come first, so the
# session works in their ps and fF.
# The loading runs in a procedure, so that its loop variables do not overwrite
# the sourcing script's own (a script's corner variable did, in run F13).
proc load_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs_setting [string toupper $corner]_LIBS
    if {![info exists ::env($libs_setting)]} { error "no $libs_setting for corner $corner" }
    foreach lib [concat $::env($libs_setting) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}
if {![info exists ::load_corners]} { set ::load_corners {ss ff} }
load_corner_libraries $::load_corners

# Cells that no repair may add; scan flops may still be sized once they are in
proc apply_dont_use {{allowed {}}} {
  foreach pattern $::env(DONT_USE) {
    if {$pattern in $allowed} continue
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} { set_dont_use $cells }
  }
}

# Wire parasitics: the platform's layer values, and clock nets estimated on M5,
# whose 19 ohm/um is nearer the tree than the platform's 51 ohm/um average
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# A stage after the floorplan starts from the previous database in func mode
proc load_stage {db} {
  read_db $db
  read_sdc $::env(SDC_FUNC)
  set_parasitics
}

# The synthesized netlist, linked and constrained in func mode, before any database exists
proc load_netlist {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::flow_dir/1_synth.v
  link_design $::env(DESIGN)
  read_sdc $::env(SDC_FUNC)
}

# Setup and hold summary with the slew, capacitance and fanout violators, then
# the given number of worst paths each way
proc report_setup_hold {report {paths 10}} {
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  if {$paths > 0} {
    foreach delay {max min} {
      report_checks -path_delay $delay -sort_by_slack -group_path_count $paths -fields {fanout capacitance slew} -digits 1 >> $report
    }
  }
}
