# Clock branches of clk at one corner: for each branch head on the tree's
# root net, its sinks' mean, earliest and latest rising arrival; the path of
# the latest sink, cell by cell from the clk pin; and the clock nets below the
# root whose half perimeter passes BRANCH_LONG_UM. Judges tree changes at the
# tree stage and at global route by the method of run C5.
#
# BRANCH_DB: database; CORNER: ss, tt or ff; BRANCH_PARASITICS: placement,
# global_route (routes the database globally first, as 5_1_global_route.tcl
# sets the router) or a SPEF file; BRANCH_REPORT: report file.
foreach name {BRANCH_DB CORNER BRANCH_PARASITICS BRANCH_REPORT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set load_corners [list [string tolower $::env(CORNER)]]
source flow/scripts/load.tcl
source flow/scripts/net_procs.tcl
read_db $::env(BRANCH_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set long_um [expr {[info exists ::env(BRANCH_LONG_UM)] ? $::env(BRANCH_LONG_UM) : 60}]
if {![info exists ::env(BRANCH_PATHS)]} { set ::env(BRANCH_PATHS) 4 }

switch -- $::env(BRANCH_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
    foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $::env(BRANCH_PARASITICS)]} { error "no SPEF $::env(BRANCH_PARASITICS)" }
    read_spef $::env(BRANCH_PARASITICS)
  }
}
sta::worst_slack_cmd max

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "no arrival at [get_full_name $pin]" }
  return [expr {[$path arrival] * 1e12}]
}
proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0.0 }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

# The root nets: clk_trunk_net_2 and any other net driven from the trunk net
# that feeds its driver (a split root)
set root_net [$block findNet clk_trunk_net_2]
if {$root_net eq "NULL"} { error "no root net clk_trunk_net_2" }
set root_nets {}
foreach iterm [loads_of [[[[driver_of $root_net] getInst] findITerm A] getNet]] {
  lappend root_nets [[$iterm getInst] findITerm Y]
}
set root_nets [lmap iterm $root_nets {$iterm getNet}]
set report [open $::env(BRANCH_REPORT) w]
proc say {line} { puts $line; puts $::report $line }
say "clock branches of clk at $::env(CORNER), parasitics $::env(BRANCH_PARASITICS), $::env(BRANCH_DB)"

# Sinks below each head, through buffers, delay buffers and gates
set latest -1e9
set latest_pin NULL
set long_nets {}
set all_sinks 0
set rows {}
set heads {}
foreach net $root_nets { lappend heads {*}[loads_of $net] }
say "root nets: [lmap net $root_nets {$net getName}], [llength $heads] heads"
foreach head $heads {
  set arrivals {}
  set head_latest -1e9
  set head_pin NULL
  set queue [list [$head getInst]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[clock_output $inst] getNet]
    if {$net eq "NULL"} continue
    set span [half_perimeter $net]
    if {$span > $long_um} { lappend long_nets [list [$net getName] [$inst getName] [[$inst getMaster] getName] [llength [loads_of $net]] $span] }
    foreach iterm [loads_of $net] {
      set child [$iterm getInst]
      if {[is_tree_cell $child]} {
        lappend queue $child
        continue
      }
      # the tree builder's dummy loads are no sinks
      if {[regexp {^(CK)?INV} [[$child getMaster] getName]]} continue
      set value [arrival $iterm]
      lappend arrivals $value
      if {$value > $head_latest} { set head_latest $value; set head_pin $iterm }
      if {$value > $latest} { set latest $value; set latest_pin $iterm }
    }
  }
  if {![llength $arrivals]} continue
  incr all_sinks [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  lappend rows [list [[$head getInst] getName] [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $head_pin]
}
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row name count mean low high pin
  say [format "head %-48s sinks=%-5d mean=%.1f min=%.1f max=%.1f" $name $count $mean $low $high]
}
say [format "sinks %d, latest %.1f ps at %s/%s" $all_sinks $latest [[$latest_pin getInst] getName] [[$latest_pin getMTerm] getName]]

# Path of a sink, from the clk pin: each tree cell's input arrival, with the
# cell and the wire to the next pin
proc sink_path {sink} {
  set chain {}
  set iterm $sink
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} break
    set chain [linsert $chain 0 [list $inst $input $driver $iterm]]
    set iterm $input
  }
  say "path to [[$sink getInst] getName]/[[$sink getMTerm] getName] (input arrival, cell delay, wire delay to the next pin, net half perimeter):"
  foreach link $chain {
    lassign $link inst input output load
    set in [arrival $input]
    set out [arrival $output]
    set next [arrival $load]
    say [format "  %-44s %-22s in %6.1f  cell %5.1f  wire %5.1f  net %5.1f um, %d loads" [$inst getName] \
      [[$inst getMaster] getName] $in [expr {$out - $in}] [expr {$next - $out}] [half_perimeter [$output getNet]] [llength [loads_of [$output getNet]]]]
  }
  say [format "  sink %.1f ps" [arrival $sink]]
}
sink_path $latest_pin
# and the latest sink of the heads with the latest sinks
set count 0
foreach row [lsort -real -decreasing -index 4 $rows] {
  if {[incr count] > $::env(BRANCH_PATHS)} break
  if {[lindex $row 5] eq $latest_pin} continue
  sink_path [lindex $row 5]
}

say "clock nets below the root over $long_um um of half perimeter:"
foreach entry [lsort -real -decreasing -index 4 $long_nets] {
  lassign $entry net driver master loads span
  say [format "  %-48s %-40s %-22s loads %3d  %.1f um" $net $driver $master $loads $span]
}
close $report
