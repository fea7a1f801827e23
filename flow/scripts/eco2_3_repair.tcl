# Routes every changed net again with routing obstructions over the markers
# that the checker found on them so far, each widened by
# SCAN_GATE_REPAIR_MARGIN_UM, so that the route keeps away from the held wire
# ends and corners there. The obstructions go again after the route.
source flow/scripts/load.tcl
source flow/scripts/eco1_procs.tcl
source flow/scripts/eco2_procs.tcl
read_db $flow_dir/4_repair.odb
set block [ord::get_db_block]

set handle [open $flow_dir/4_repair_nets.txt]
set nets {}
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  lappend nets $net
}
close $handle

set margin $::env(SCAN_GATE_REPAIR_MARGIN_UM)
set obstructions {}
set handle [open $flow_dir/4_repair_markers.txt]
foreach marker [split [string trim [read $handle]] \n] {
  if {[llength $marker] != 6} { error "not a marker line: $marker" }
  lassign $marker name layer x0 y0 x1 y1
  lappend obstructions [list $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
close $handle
puts "Scan gates: [llength $nets] nets routed again around [llength $obstructions] markers"

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
route_changed $block $nets $report_dir/eco2_3_drc.rpt $obstructions
write_db $flow_dir/4_repair.odb
