# Scan outputs held low in func mode, on release 1.3's final database. Each
# chain's end goes through a spare AND function, gated by test_mode, into the
# port's output buffer. No cell is added, moved or resized: only connections
# and the wires of the changed nets change.
source flow/scripts/load.tcl
source flow/scripts/net_procs.tcl
source flow/scripts/eco1_procs.tcl
source flow/scripts/eco2_procs.tcl
read_db $::env(ECO2_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Chains: the output buffer on each scan_out port and the net into it
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { error "no port scan_out\[$chain\]" }
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1 || ![[lindex $loads 0] isOutputSignal]} {
    error "scan_out\[$chain\] is not driven by one output buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set buffer_input [$buffer findITerm A]
  set end_net [$buffer_input getNet]
  set driver [driver_of $end_net]
  if {$driver eq "NULL"} { error "chain $chain: [$end_net getName] has no driver" }
  dict set chains $chain [dict create buffer $buffer net $end_net driver [$driver getInst]]
}

# Gating nets: the nets that the gating port's buffer tree drives, below the
# port's own input buffer
set gate_port [$block findBTerm $::env(SCAN_GATE_SIGNAL)]
if {$gate_port eq "NULL"} { error "no port $::env(SCAN_GATE_SIGNAL)" }
set gating_nets {}
set pending [list [$gate_port getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    lappend gating_nets [$output getNet]
    lappend pending [$output getNet]
  }
}
if {![llength $gating_nets]} { error "$::env(SCAN_GATE_SIGNAL) drives no buffer" }

# The gating branch nearest a spare, by its nearest pin
proc nearest_gating_net {place} {
  set best {}
  foreach net $::gating_nets {
    foreach iterm [$net getITerms] {
      set reach [distance $place [center [$iterm getInst]]]
      if {![llength $best] || $reach < [lindex $best 0]} { set best [list $reach $net] }
    }
  }
  return [lindex $best 1]
}

# Spare cells that make an AND of two inputs, each input still on its
# group's tie net. A setting entry is function:chain_pin:gate_pin; the
# function's other inputs stay tied low (AO22 and OA21 then act as AND2).
# Spares that an earlier attempt left with markers of the router's checker on
# their cells (the file SCAN_GATE_EXCLUDED, set by the route stage when it
# starts again) are not used. Such an attempt writes its database and net
# list under the name SCAN_GATE_OUTPUT instead of 4_scan_gates.
set excluded_spares {}
if {[info exists ::env(SCAN_GATE_EXCLUDED)]} {
  set handle [open $::env(SCAN_GATE_EXCLUDED)]
  set excluded_spares [lsort -unique [split [string trim [read $handle]] \n]]
  close $handle
  puts "Scan gates: spares left out after markers on their cells: $excluded_spares"
}
set output_name [expr {[info exists ::env(SCAN_GATE_OUTPUT)] ? $::env(SCAN_GATE_OUTPUT) : "4_scan_gates"}]
set spares {}
foreach entry $::env(SCAN_GATE_FUNCTIONS) {
  lassign [split $entry :] function chain_pin gate_pin
  foreach inst [$block getInsts] {
    if {![string match spare_*_$function [$inst getName]]} continue
    if {[$inst getName] in $excluded_spares} continue
    set tied 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} { set tied 0 }
    }
    if {!$tied} continue
    lappend spares [list $inst $chain_pin $gate_pin]
  }
}

# Assignment: the spare for each chain such that the wire added over all
# chains, from each chain's end through its spare to its output buffer, is
# least (Kuhn-Munkres). A greedy choice, nearest pair first, left chain 9
# without a spare in a trial. A chain with no spare within
# SCAN_GATE_REACH_UM of added wire stops the stage.
proc least_cost_assignment {cost rows columns} {
  set huge 1e18
  for {set j 0} {$j <= $columns} {incr j} { set v($j) 0.0; set owner($j) 0; set way($j) 0 }
  for {set i 0} {$i <= $rows} {incr i} { set u($i) 0.0 }
  for {set i 1} {$i <= $rows} {incr i} {
    set owner(0) $i
    set j0 0
    for {set j 0} {$j <= $columns} {incr j} { set least($j) $huge; set used($j) 0 }
    while 1 {
      set used($j0) 1
      set i0 $owner($j0)
      set delta $huge
      set j1 0
      for {set j 1} {$j <= $columns} {incr j} {
        if {$used($j)} continue
        set reduced [expr {[dict get $cost $i0 $j] - $u($i0) - $v($j)}]
        if {$reduced < $least($j)} { set least($j) $reduced; set way($j) $j0 }
        if {$least($j) < $delta} { set delta $least($j); set j1 $j }
      }
      for {set j 0} {$j <= $columns} {incr j} {
        if {$used($j)} {
          set u($owner($j)) [expr {$u($owner($j)) + $delta}]
          set v($j) [expr {$v($j) - $delta}]
        } else {
          set least($j) [expr {$least($j) - $delta}]
        }
      }
      set j0 $j1
      if {$owner($j0) == 0} break
    }
    while {$j0} {
      set j1 $way($j0)
      set owner($j0) $owner($j1)
      set j0 $j1
    }
  }
  set result [dict create]
  for {set j 1} {$j <= $columns} {incr j} {
    if {$owner($j)} { dict set result $owner($j) $j }
  }
  return $result
}

set reach [expr {round($::env(SCAN_GATE_REACH_UM) * $dbu)}]
set spares [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]
set added [dict create]
set unreachable {}
set row 0
dict for {chain data} $chains {
  incr row
  set from [center [dict get $data driver]]
  set to [center [dict get $data buffer]]
  set direct [distance $from $to]
  set within 0
  set column 0
  foreach spare $spares {
    incr column
    set place [center [lindex $spare 0]]
    set wire [expr {[distance $from $place] + [distance $place $to] - $direct}]
    if {$wire <= $reach} {
      incr within
      dict set added $row $column $wire
    } else {
      dict set added $row $column 1e12
    }
  }
  if {!$within} { lappend unreachable $chain }
}
if {[llength $unreachable]} {
  error "no usable spare within $::env(SCAN_GATE_REACH_UM) um of added wire for chain(s) $unreachable"
}
# Each spare group whose spares the gates use adds its tie net to the nets
# that the change reroutes, so the assignment uses at most SCAN_GATE_GROUPS
# groups: while it uses more, the used group with the fewest gates (on a tie,
# the most added wire) is taken out and the assignment made again. Run F22's
# layout gave eight groups to the least wire alone.
proc spare_group {spare} {
  if {![regexp {^spare_([0-9]+)_} [[lindex $spare 0] getName] -> group]} { error "[[lindex $spare 0] getName]: no spare group" }
  return $group
}
set excluded [dict create]
while 1 {
  set cost $added
  set column 0
  foreach spare $spares {
    incr column
    if {![dict exists $excluded [spare_group $spare]]} continue
    for {set row 1} {$row <= [dict size $chains]} {incr row} { dict set cost $row $column 1e12 }
  }
  set matched [least_cost_assignment $cost [dict size $chains] [llength $spares]]
  set use [dict create]
  set short 0
  dict for {row column} $matched {
    set wire [dict get $cost $row $column]
    if {$wire >= 1e12} { incr short; continue }
    set group [spare_group [lindex $spares [expr {$column - 1}]]]
    if {![dict exists $use $group]} { dict set use $group {0 0.0} }
    lassign [dict get $use $group] gates total
    dict set use $group [list [expr {$gates + 1}] [expr {$total + $wire}]]
  }
  if {$short} {
    error "the gates need more than [dict size $use] spare groups within $::env(SCAN_GATE_REACH_UM) um of added wire, at most $::env(SCAN_GATE_GROUPS) allowed"
  }
  if {[dict size $use] <= $::env(SCAN_GATE_GROUPS)} break
  set drop [lindex [lsort -command {apply {{a b} {
    lassign [lindex $a 1] gates_a wire_a
    lassign [lindex $b 1] gates_b wire_b
    if {$gates_a != $gates_b} { return [expr {$gates_a - $gates_b}] }
    return [expr {$wire_a > $wire_b ? -1 : ($wire_a < $wire_b ? 1 : 0)}]
  }}} [lmap group [dict keys $use] {list $group [dict get $use $group]}]] 0 0]
  puts "Scan gates: [dict size $use] spare groups used, group $drop taken out"
  dict set excluded $drop 1
}
puts "Scan gates: [dict size $use] spare groups used: [lsort [dict keys $use]]"
set added $cost
set assigned [dict create]
set row 0
set short {}
dict for {chain data} $chains {
  incr row
  set column [dict get $matched $row]
  set wire [dict get $added $row $column]
  if {$wire >= 1e12} {
    lappend short $chain
    continue
  }
  dict set assigned $chain [list [lindex $spares [expr {$column - 1}]] $wire]
}
if {[llength $short]} {
  error "too few usable spares within $::env(SCAN_GATE_REACH_UM) um of added wire for chain(s) $short"
}

# Connections. The chain end feeds the spare, the gating branch its other
# input, and a new net takes the spare's output to the output buffer. The
# global router keeps its own state from here on, so only these nets get
# new guides.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set changed [dict create]
set touched_ties [dict create]
set plan [open $report_dir/eco2_1_scan_gates.txt w]
puts $plan "chain spare master chain_net gating_net added_um"
dict for {chain data} $chains {
  lassign [dict get $assigned $chain] spare added
  lassign $spare inst chain_pin gate_pin
  set buffer_input [[dict get $data buffer] findITerm A]
  set end_net [dict get $data net]
  set gating_net [nearest_gating_net [center $inst]]
  set chain_input [$inst findITerm $chain_pin]
  set gate_input [$inst findITerm $gate_pin]
  dict set touched_ties [[$chain_input getNet] getName] [$chain_input getNet]
  $chain_input disconnect
  $gate_input disconnect
  $chain_input connect $end_net
  $gate_input connect $gating_net
  $buffer_input disconnect
  set gated [odb::dbNet_create $block "scan_out_gated\[$chain\]"]
  [$inst findITerm Y] connect $gated
  $buffer_input connect $gated
  foreach net [list $end_net $gating_net $gated] { dict set changed [$net getName] $net }
  puts $plan [format "%d %s %s %s %s %.1f" $chain [$inst getName] [[$inst getMaster] getName] \
    [$end_net getName] [$gating_net getName] [expr {$added / double($dbu)}]]
}
close $plan
dict for {name net} $touched_ties { dict set changed $name $net }
puts "Scan gates: [dict size $chains] chains, [dict size $changed] nets to route ([dict size $touched_ties] tie nets)"
puts [exec cat $report_dir/eco2_1_scan_gates.txt]

# Route only the changed nets, each whole from its guides
global_route -end_incremental -congestion_report_file $report_dir/eco2_1_congestion.rpt
route_changed $block [dict values $changed] $report_dir/eco2_1_drc.rpt {}

# The changed nets, for the checker's stage
set handle [open $flow_dir/${output_name}_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
check_placement -verbose
write_db $flow_dir/$output_name.odb
