# Timing ECO on the routed database, detailed route after the last step.
# Routing only the nets that the step changed stopped again and again on pins
# without an access point, on nets that it had not touched (DRT-1231, run
# F7b: three scan pins of peak search flops in turn, one per seven-minute
# route). Every signal net therefore loses its wires and is routed again on
# its guides; the clock nets keep theirs, so the tree stays as the ECO timed
# it. The nets in 5_3_eco_no_access.txt are named once more in the log.
source flow/scripts/load.tcl
read_db $flow_dir/5_3_eco_guided.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "ECO route: $cleared signal nets routed again on their guides"

# Wide trunk wires as the router sees them. The router reads a kept wire at
# its layer's default width and ignores the wire's non-default rule, so it saw
# the 0.16 um trunk as 0.032 um wide and laid signals 0.032 um from its edge,
# where the LEF asks 0.072 um (run F7b, 12 spacing markers at sign-off).
# Each wide segment therefore gets a patch of its own size, which the router
# reads at full width. The wire itself stays as it is, and the patches stay
# on it on the same metal; the extraction leaves them out.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set encoder [odb::dbWireEncoder]
set patched 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  set wide {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {min([$shape getDX], [$shape getDY]) <= [$layer getWidth]} continue
      lappend wide [list $layer [$shape xMin] [$shape yMin] [$shape getDX] [$shape getDY]]
    }
  }
  if {![llength $wide]} continue
  $encoder append $wire
  foreach segment $wide {
    lassign $segment layer x y dx dy
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect 0 0 $dx $dy
  }
  $encoder end
  incr patched [llength $wide]
}
puts "ECO route: $patched wide segments of the trunk patched at full width"

set list $flow_dir/5_3_eco_no_access.txt
if {[file exists $list]} {
  set handle [open $list]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} continue
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "no cell for pin $name" }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    puts "ECO route: $name had no access point, [$net getName] routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  close $handle
}
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# No signal net may be left without wires
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { error "ECO left [$net getName] without wires" }
}
write_db $flow_dir/5_3_eco.odb

# The ECO's result on parasitics extracted again; the after-report, at SS
# and FF, is written by 5_3_eco_report.tcl in a session of its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/5_3_eco_final.spef
