# Timing ECO on the routed database, last step: sizing for setup and hold
# delay cells. The Vt swaps are in. What they could not mend gets larger
# drives and swapped pins for setup, then HB delay cells on the failing hold
# pins.
# The new and resized cells are legalized with every other cell locked, and
# the nets that changed get an incremental global route here and their
# detailed route in 5_3_eco_route.tcl.
#
# The session loads SS and FF with the repair constraints, so that no hold
# cell goes where SS setup would lose its margin. In a session with FF alone
# and the func SDC, as sign-off reads it, the hold cells broke setup at SS
# (an SRAM address path of run F6's database, +10.6 to -28.3 ps). The repair
# constraints count an input's hold from the mean FF arrival, which lies
# later than the early arrival of sign-off's reference register at FF, and
# so left three port inputs at -2.3 ps; here the inputs' -min delays are
# made ECO_PORT_HOLD_PS earlier.
source flow/scripts/load.tcl
source flow/scripts/repair_constraints.tcl
source flow/scripts/net_procs.tcl
read_db $flow_dir/5_3_eco.odb
set block [ord::get_db_block]
set_parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/5_3_eco.spef
}
read_repair_constraints $::env(ECO_PORT_HOLD_PS)
apply_dont_use

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] { dict set before [$net getName] [net_pins $net] }
set status [dict create]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# The global router keeps its own state from here on, so each net that the
# repair touches gets new guides at the end
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Delay buffers of the trim plan (5_3_eco.tcl) come out of their chains; the
# nets that lose or gain a pin are routed again with the rest
source flow/scripts/clock_trim.tcl
puts "ECO clock trim: [clock_trim_apply $block $flow_dir/5_3_eco_trim.txt] delay buffers removed"

# Tree buffers over the clock-pin slew bound at TT take the next drive
# (5_3_eco_clock_slew.tcl); they are legalized and routed again with the rest
set clock_sizes 0
foreach cell [read_cell_list $block $flow_dir/5_3_eco_clock_sizes.txt] {
  lassign $cell inst new
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $new] 0]
  incr clock_sizes
}
puts "ECO clock slew: $clock_sizes tree buffers sized up"

# Tree buffers far over the bound are split: a copy on the same input net
# takes the half of the sinks, cut at the median along the longer side of
# their box, that lies farther from the driver, and sits at its centre
set clock_splits 0
set handle [open $flow_dir/5_3_eco_clock_splits.txt]
set split_names [split [string trim [read $handle]] \n]
close $handle
foreach name $split_names {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no clock driver $name to split" }
  set output [[$inst findITerm Y] getNet]
  set members {}
  foreach iterm [loads_of $output] {
    set box [[$iterm getInst] getBBox]
    lappend members [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $members] < 2} { error "clock driver $name has [llength $members] loads" }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set box [$inst getBBox]
  set driver_at [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  set low_at [expr {[tcl::mathop::+ {*}[lmap member $low {lindex $member $axis}]] / [llength $low]}]
  set high_at [expr {[tcl::mathop::+ {*}[lmap member $high {lindex $member $axis}]] / [llength $high]}]
  set moved [expr {abs($high_at - $driver_at) > abs($low_at - $driver_at) ? $high : $low}]
  set copy [copy_driver $block $inst ${name}_split [lmap member $moved {lindex $member 0}]]
  set sum_x [tcl::mathop::+ {*}[lmap member $moved {lindex $member 1}]]
  set sum_y [tcl::mathop::+ {*}[lmap member $moved {lindex $member 2}]]
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  incr clock_splits
}
puts "ECO clock slew: $clock_splits tree buffers split"

# Signal nets over ECO_SLEW_PS at SS whose driver is SLVT already
# (5_3_eco_slew.tcl) are wire-bound: in run F22 an SLVT BUFx16f drove 62
# loads in the channel between the two shift-map SRAMs from the far side of
# one of them, and its far loads reached 334.9 ps at SS over the routed
# detour. A buffer of ECO_SLOW_NET_BUFFER at the centre of the loads takes
# them all, so that the long wire drives one input.
set slow_buffers 0
set master [[ord::get_db] findMaster $::env(ECO_SLOW_NET_BUFFER)]
if {$master eq "NULL"} { error "no master $::env(ECO_SLOW_NET_BUFFER)" }
set handle [open $flow_dir/5_3_eco_slow_nets.txt]
set slow_names [split [string trim [read $handle]] \n]
close $handle
foreach name $slow_names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no slow net $name to buffer" }
  set loads [loads_of $net]
  if {![llength $loads]} { error "slow net $name has no loads" }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [buffer_loads $block $net $master eco_slew_$slow_buffers]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  incr slow_buffers
}
puts "ECO slew: $slow_buffers slow nets buffered at their loads"

# Setup that the Vt swaps left, then hold on the result
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -sequence $::env(ECO_SETUP_MOVES) \
  -max_passes $::env(REPAIR_PASSES) -skip_last_gasp
read_hold_constraints
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)
apply_dont_use

# Decap put in before routing (the 1.25 GHz grade) can leave no free site
# near a new cell, and its legalization then fails (DPL-0036 for 57 of about
# 625 hold cells in run G4b). Every decap within ECO_DECAP_CLEAR_UM of a new
# cell, in its row and the rows beside it, is removed first; the fill stage
# puts fillers in what the new cells leave. Release 1.2 has no decap here.
set clear [expr {round($::env(ECO_DECAP_CLEAR_UM) * [$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set decaps_by_row [dict create]
foreach inst [$block getInsts] {
  if {![string match DECAP* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend decaps_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]]} { lappend new_cells $inst }
}
set cleared 0
foreach inst $new_cells {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $clear}]
  set right [expr {[$box xMax] + $clear}]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $decaps_by_row $y]} continue
    set kept {}
    foreach decap [dict get $decaps_by_row $y] {
      lassign $decap decap_left decap_right decap_inst
      if {$decap_right > $left && $decap_left < $right} {
        odb::dbInst_destroy $decap_inst
        incr cleared
      } else {
        lappend kept $decap
      }
    }
    dict set decaps_by_row $y $kept
  }
}
puts "ECO decap: $cleared decap cells removed beside new cells"

# Only the new and resized cells move: every other cell is locked while they
# are legalized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
}

# Nets whose pins changed, and the nets of every resized or moved cell, lose
# their wires and are routed again
set changed {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] eq [[$inst getMaster] getName] && [dict get $places $name] eq [$inst getLocation]} continue
  incr resized
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { dict set changed [[$iterm getNet] getName] 1 }
  }
}
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net] && ![dict exists $changed $name]} continue
  incr touched
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO hold cells: [llength $new_cells] cells added, $resized resized or moved, $touched nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt

write_db $flow_dir/5_3_eco_guided.odb
