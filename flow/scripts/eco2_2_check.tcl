# The router's own checker on the scan gates' wiring, in a session of its
# own: run in the routing session, it saw the held nets as special wires and
# reported nothing. It keeps the corner and end-of-line rules against the
# wires of release 1.3, which the route saw only as special wires (run Y2:
# nine markers on changed nets). Clean, the database becomes 5_route.odb;
# otherwise the markers on changed nets are added to the repair list and the
# repair stage routes again around them. Markers on release 1.2's own wiring
# are counted.
source flow/scripts/load.tcl
source flow/scripts/eco1_procs.tcl
source flow/scripts/eco2_procs.tcl
read_db $flow_dir/4_repair.odb
set block [ord::get_db_block]

set handle [open $flow_dir/4_repair_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
set report $report_dir/eco2_2_check_drc.rpt
file delete $report
drt::check_drc -output_file $report
set markers [report_markers $report]
set found [changed_markers $markers $changed]
puts "Scan gates: [llength $markers] markers of the router's checker, [llength $found] on the [llength $changed] changed nets"
# The spares whose cells a marker on a changed net touches, for the route
# stage to leave out if it starts again. A marker on a cell's edge counts
# (markers can be lines), so the test keeps the edges, unlike
# boxes_overlap of eco1_procs.tcl.
set dbu [$block getDbUnitsPerMicron]
set spare_boxes {}
if {[llength $found]} {
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend spare_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spares_hit {}
foreach marker $found {
  lassign $marker name layer x0 y0 x1 y1
  foreach spare $spare_boxes {
    lassign $spare spare_name left bottom right top
    if {$left <= round($x1 * $dbu) && $right >= round($x0 * $dbu)
        && $bottom <= round($y1 * $dbu) && $top >= round($y0 * $dbu)} {
      lappend spares_hit $spare_name
    }
  }
}
set handle [open $flow_dir/4_marker_spares.txt w]
foreach name [lsort -unique $spares_hit] { puts $handle $name }
close $handle
if {[llength $found]} {
  puts "Scan gates: spares under the markers: [lsort -unique $spares_hit]"
  set handle [open $flow_dir/4_repair_markers.txt a]
  foreach marker $found {
    puts "  $marker"
    puts $handle $marker
  }
  close $handle
} else {
  write_db $flow_dir/5_route.odb
}
