# Routing of ECO 2's changed nets, with every other net held as in ECO 1's tie
# route

# Markers that name a changed net, as {net layer x0 y0 x1 y1} in microns; the
# router escapes brackets in names
proc changed_markers {markers changed} {
  set found {}
  foreach marker $markers {
    foreach source [dict get $marker sources] {
      if {![regexp {^net:(.*)$} $source -> name]} continue
      set name [string map {\\ {}} $name]
      if {$name in $changed} { lappend found [list $name [dict get $marker layer] {*}[dict get $marker bbox]] }
    }
  }
  return $found
}

# Routes the nets whole from their guides, with routing obstructions over the
# given {layer x0 y0 x1 y1} boxes (microns) for this route only. Stops when a
# routed net is left without wires. Markers that the route leaves on a
# changed net are printed and left to the checker's round that follows,
# which sends them to the repair route (run F21: a short between a tie net
# and a held net stopped the first route, with no repair round run).
proc route_changed {block nets report obstructions} {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set blocked {}
  foreach box $obstructions {
    lassign $box layer x0 y0 x1 y1
    lappend blocked [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set held [hold_nets $block $nets]
  clear_pin_access $block
  file delete $report
  detailed_route -output_drc $report -droute_end_iter $::env(SCAN_GATE_ROUTE_ITERATIONS) -verbose 1
  release_nets $held
  foreach obstruction $blocked { odb::dbObstruction_destroy $obstruction }

  # A marker against this route's own obstructions goes with them, and the
  # next check of the wires judges that place again
  set markers {}
  foreach marker [report_markers $report] {
    if {"obstruction:" ni [dict get $marker sources]} { lappend markers $marker }
  }
  set names [lmap net $nets {$net getName}]
  set left [changed_markers $markers $names]
  puts "Scan gates: the route left [llength $left] markers on changed nets[expr {[llength $left] ? ", on [lsort -unique [lmap marker $left {lindex $marker 0}]]" : ""}]"
  foreach net $nets {
    if {[$net getWire] eq "NULL"} { error "[$net getName] has no wires" }
  }
}
