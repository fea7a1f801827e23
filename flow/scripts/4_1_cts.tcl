# Clock tree: a placed trunk from the clk pin to the tree root, then the tree
source flow/scripts/load.tcl
source flow/scripts/net_procs.tcl
load_stage $flow_dir/3_place.odb

# The tree is built and balanced with the clock wire values that extraction
# gives the routed tree (CTS_WIRE_RES and CTS_WIRE_CAP), not with M6's own:
# vias and the M4 and M5 pieces near the pins add to the trunk layers'
# resistance
set_wire_rc -clock -resistance $::env(CTS_WIRE_RES) -capacitance $::env(CTS_WIRE_CAP)
apply_dont_use

# Input buffers at the pins. The test ports are under case analysis in each
# mode, which buffer_ports skips, so the case values are lifted here.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -buffer_cell $::env(PORT_INPUT_BUFFER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {round($value * $::dbu)}] }

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst point} {
  set core [$::block getCoreArea]
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
}

# Clock nets below a net, through buffers
proc tree_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend found [$output getNet]
      lappend queue [$output getNet]
    }
  }
  return $found
}

# A leaf net drives flop clock pins
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc is_buffer {inst} { return [string match BUF* [[$inst getMaster] getName]] }
proc is_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

# Removes the buffers that drive nothing, up the tree
proc prune {net} {
  while {$net ne "NULL" && ![llength [loads_of $net]] && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $input
  }
}

# Prunes each of the nets, once, in the order of their names
proc prune_by_name {nets} {
  foreach name [lsort -unique [lmap net $nets {$net getName}]] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { prune $net }
  }
}

# Flop and SRAM clock pins below a branch head, through buffers and gates
proc sinks_below {inst} {
  set sinks {}
  set queue [list [[clock_output $inst] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [loads_of $net] {
      set child [$iterm getInst]
      if {[is_buffer $child] || [string match ICG* [[$child getMaster] getName]]} {
        lappend queue [[clock_output $child] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Leaf buffers and the flop and SRAM pins that each drives, below a branch head
proc leaf_buffers {head} {
  set leaves {}
  set queue [list [[clock_output [$head getInst]] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [loads_of $net] {
      set child [$iterm getInst]
      if {![is_buffer $child]} continue
      set below [[$child findITerm Y] getNet]
      if {$below eq "NULL"} continue
      set sinks {}
      foreach load [loads_of $below] {
        if {![is_buffer [$load getInst]]} { lappend sinks $load }
      }
      if {[llength $sinks]} { lappend leaves [list $child $sinks] }
      lappend queue $below
    }
  }
  return $leaves
}

# SRAM clock pins come off their nets, so the tree builder puts no macro tree
# under them; they are hung on the register tree once it stands
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins held off the tree: [llength $sram_clocks]"

# Clock gates sit at the tree root, sized up from the RTL's ICGx1, each
# with a tree of its own below it. Cloned beside their flops, the gates took
# the tree's depth at their CLK pins, their branches differed by up to 145 ps
# at SS, and the tree builder delayed the ungated flops to the latest of them.
set gate_master [$db findMaster $::env(CTS_GATE)]

# Tree root at the centre of the ring and the correlator
set left {}
foreach inst [$block getInsts] {
  if {!([[$inst getMaster] getName] eq "fakeram_256x128" || [string match u_correlator.* [$inst getName]])} continue
  set box [$inst getBBox]
  if {$left eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  }
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
}
if {$left eq ""} { error "no ring SRAM or correlator cell found" }
set root_x [expr {($left + $right) / 2}]
set root_y [expr {($bottom + $top) / 2}]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach gate $gates {
  $gate swapMaster $gate_master
  place_at $gate [list $root_x $root_y]
}
puts "clock gates: [llength $gates] sized to $::env(CTS_GATE) and placed at the root"

# Trunk: north on M7 from the clk pin, then east on M6 to the root, with a
# buffer every TRUNK_SPACING um. The first buffer sits at the pin.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
lassign [center [$clock_port getBBox]] pin_x pin_y
set core [$block getCoreArea]
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set root_master [$db findMaster $::env(TRUNK_ROOT_BUFFER)]
set width [$trunk_master getWidth]
set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
set rise [expr {abs($root_y - $pin_y)}]
set run [expr {abs($root_x - $pin_x)}]
set length [expr {$rise + $run}]
set buffers [expr {int(ceil($length / double([um $::env(TRUNK_SPACING)]))) + 1}]

set sinks {}
foreach iterm [$port_net getITerms] { lappend sinks $iterm }

set driver_net $port_net
set trunk {}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
for {set index 0} {$index < $buffers} {incr index} {
  set along [expr {$length * $index / ($buffers - 1)}]
  if {$along <= $rise} {
    set x $pin_x
    set y [expr {$pin_y + ($root_y > $pin_y ? $along : -$along)}]
  } else {
    set x [expr {$pin_x + ($root_x > $pin_x ? 1 : -1) * ($along - $rise)}]
    set y $root_y
  }
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, [$core yMin] + ($y - [$core yMin]) / $row_height * $row_height))}]
  set master [expr {$index == $buffers - 1 ? $root_master : $trunk_master}]
  set buffer [odb::dbInst_create $block $master "clk_trunk_$index"]
  $buffer setLocation [expr {$x - $width / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  # The net must not share the buffer's name, or the written netlist declares
  # one name twice and Yosys refuses it
  set driver_net [odb::dbNet_create $block "clk_trunk_net_$index"]
  $driver_net setSigType CLOCK
  [$buffer findITerm Y] connect $driver_net
  lappend trunk $buffer
}
set root_net $driver_net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}
puts [format "trunk: %d buffers over %.1f um to the root at (%.1f, %.1f)" $buffers \
  [expr {$length / double($dbu)}] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# Wide trunk wires. The trunk's wire delay comes into every sink's insertion
# delay, so its nets are drawn at TRUNK_WIDTH_UM on the trunk layers (the M6
# and M7 width table allows 0.032 and then 0.16 um), with the spacing that
# the layers ask for above 0.033 um. Other layers keep their own rules.
set widths {}
set spacings {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {$name in [split $::env(TRUNK_LAYERS) -]} {
    lappend widths $name $::env(TRUNK_WIDTH_UM)
    lappend spacings $name $::env(TRUNK_SPACING_UM)
  } else {
    lappend widths $name [expr {[$layer getWidth] / double($dbu)}]
    lappend spacings $name [expr {[$layer getSpacing] / double($dbu)}]
  }
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [concat [list $port_net] [lmap buffer $trunk {[$buffer findITerm Y] getNet}]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The trunk buffers are placed so that the tree builder finds the root where
# it belongs; legalization moves them by a site or two at most
detailed_placement
foreach buffer $trunk { $buffer setPlacementStatus FIRM }

# Tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets -balance_levels -apply_ndr none

# Leaf nets of the small gated domains get no leaf buffers, and one driver
# reaches sinks far from it with clock-pin slews over 130 ps. Such a driver
# is copied, one copy on the same input net for each patch of nearby sinks,
# so the sinks keep their depth in the tree.
set patch [um $::env(CTS_LEAF_PATCH_UM)]
set copies 0
set retapped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  set sinks {}
  set branches 0
  foreach iterm [loads_of $net] {
    if {[is_buffer [$iterm getInst]] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr branches
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || ![llength $sinks]} continue

  # A sink on a net that also feeds tree buffers moves to the nearest leaf
  # below it, where it gets a leaf's slew and arrival
  if {$branches} {
    set leaves {}
    foreach current [lrange [tree_nets $net] 1 end] {
      set buffers 0
      set ends 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_buffer [$iterm getInst]]} { incr buffers } else { incr ends }
      }
      if {$ends && !$buffers} { lappend leaves $current }
    }
    if {![llength $leaves]} continue
    foreach iterm $sinks {
      lassign [center [[$iterm getInst] getBBox]] x y
      set best NULL
      foreach leaf $leaves {
        lassign [center [[[driver_of $leaf] getInst] getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
    continue
  }
  set groups [dict create]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [center [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
    dict lappend groups [list [expr {$x / $patch}] [expr {$y / $patch}]] [list $iterm $x $y]
  }
  lassign [center [[$driver getInst] getBBox]] x y
  lappend xs $x
  lappend ys $y
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < 2 * $patch} continue

  # The driver moves to the largest patch and copies serve the others
  set source [$driver getInst]
  set largest ""
  dict for {key members} $groups {
    if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} { set largest $key }
  }
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set centroid [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    if {$key eq $largest} {
      place_at $source $centroid
      continue
    }
    set copy [copy_driver $block $source "[$source getName]_patch_[incr copies]" \
      [lmap member $members {lindex $member 0}]]
    place_at $copy $centroid
  }
}
puts "leaf patches: $copies driver copies for sinks spread over more than $::env(CTS_LEAF_PATCH_UM) um, $retapped sinks moved to leaves"

# Each SRAM clock pin gets a buffer of its own beside it, driven from the
# same net as the nearest leaf buffer of the clock that it had, so it is
# clocked with the flops of that leaf.
set report [open $report_dir/4_1_sram_clocks.txt w]
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set start [expr {$net_name eq [$port_net getName] ? $root_net : [$block findNet $net_name]}]
  if {$start eq "NULL"} { error "clock net $net_name is gone" }
  lassign [center [$iterm getBBox]] x y
  set best NULL
  set best_distance 0
  foreach net [tree_nets $start] {
    if {![is_leaf $net]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [center [[$driver getInst] getBBox]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "no leaf buffer found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set leaf [$best getInst]
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_sram_$index"]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$leaf getMaster] getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [[$leaf getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts $report [format "%s/%s beside leaf buffer %s, %.1f um away, on %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf getName] [expr {$best_distance / double($dbu)}] [$parent getName]]
  incr index
}
close $report

# Root balance. The tree builder delays the register branch and the shorter
# gate branches with buffers of its own, which set the insertion delay to the
# slowest branch and left the gates' CLK pins at depths 4 to 10. Those
# buffers go, every gate hangs straight on the trunk's last net, and each
# branch from that net gets a chain of delay buffers (the branch balance
# below).
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  bypass_buffer $inst
  incr removed
}

set emptied {}
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] eq $root_net} continue
  lappend emptied [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $root_net
}
# Emptied nets are pruned in the order of their names: the text of a database
# handle holds its address, so sorting handles gave a different order of freed
# cells and nets from run to run, and a different database
prune_by_name $emptied

# A branch head that is a buffer driving a single buffer only adds a level,
# such as the register tree's own root buffer: its load takes its place
set bypassed 0
foreach iterm [loads_of $root_net] {
  set inst [$iterm getInst]
  if {![is_buffer $inst]} continue
  set output [[$inst findITerm Y] getNet]
  set loads [loads_of $output]
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} continue
  set child [lindex $loads 0]
  $child disconnect
  $child connect $root_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bypassed
}
# Long inner nets are cut by copies of their driver. A tree buffer below the
# root that drives only tree buffers, over more than CTS_NET_SPAN_UM of half
# perimeter, has its loads cut in two along the longer side of their box,
# again and again, until each group spans at most CTS_GROUP_SPAN_UM. The
# driver serves the first group and a copy of it each other group, each at
# the centre of its group's box and all on the driver's input net, so no
# level is added. On run N1's extraction (run T3) such nets set the latest sinks: a
# register-tree net of 161.5 um to 10 leaf buffers took 51.1 ps of wire at
# SS, and the ring pairs' and peak search's level-1 nets of 153 to 155 um
# took 29 to 47 ps. At 20.5 ohm/um and 0.158 fF/um a bare wire of L um takes
# about 1.6e-3 L^2 ps, so halving the reach takes most of that off, while the
# input net gains a load or two. An intermediate level in place of the copies
# (run T2) added a buffer's delay and did not carry to extraction.
proc split_groups {members limit} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $limit || [llength $members] < 2} { return [list $members] }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $members]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}
proc box_center {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
# The copies join their driver's input net, which can then span more than
# the limit itself (run F21: a ring pair's level-0 net grew to 176.9 um with
# seven loads and took 74.6 ps of wire at SS on global-route parasitics,
# 88.6 ps after detailed routing, and set the latest sink at 384.5 ps).
# CTS_CUT_PASSES runs the cut again on the nets that it lengthened, up the
# tree. In trial T4 three passes of buffer copies moved the long net up to
# the ring pair's clock gate (177.3 um, 60.8 ps), which a buffer copy cannot
# serve. A clock gate's output net is therefore cut too, by copies of the gate
# on its enable and scan enable. Copies of a gate, or of a buffer on the root
# net, stay beside their source at the root, so that each copy's output runs
# to one group alone and the root net gains only a clock pin for each copy;
# with the copies at their groups' centres the root net itself would reach
# across the die. In trial K2, where buffers on the root net still moved,
# the register tree's head net grew to 241.6 um with seven loads and 88.3 ps
# of wire at global route. In trial K3 (as here; five passes cut, the sixth
# found nothing) the latest sink at global route was 334.6 ps at SS, where
# F21's was 380.1 ps.
proc cut_long_nets {tag} {
  global block root_net
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root_net} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    if {![is_buffer [$driver getInst]] && ![is_gate [$driver getInst]]} continue
    if {[string match clk_trunk* [[$driver getInst] getName]]} continue
    set members {}
    foreach iterm [loads_of $net] {
      if {![is_buffer [$iterm getInst]]} { set members {}; break }
      lassign [center [[$iterm getInst] getBBox]] x y
      lappend members [list [[$iterm getInst] getName] $x $y]
    }
    if {[llength $members] < 2} continue
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= [um $::env(CTS_NET_SPAN_UM)]} continue
    lappend candidates [list [$net getName] $members]
  }
  set cut_nets 0
  set driver_copies 0
  foreach candidate [lsort -index 0 $candidates] {
    lassign $candidate net_name members
    set net [$block findNet $net_name]
    set source [[driver_of $net] getInst]
    set gate [is_gate $source]
    set input_net [[$source findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
    set at_root [expr {$gate || $input_net eq $root_net}]
    set groups [split_groups $members [um $::env(CTS_GROUP_SPAN_UM)]]
    if {[llength $groups] < 2} continue
    if {!$at_root} { place_at $source [box_center [lindex $groups 0]] }
    set index 0
    foreach group [lrange $groups 1 end] {
      set loads [lmap member $group {[$block findInst [lindex $member 0]] findITerm A}]
      set copy [copy_driver $block $source "[$source getName]_${tag}_[incr index]" $loads \
        [expr {$gate ? {ENA SE} : {}}]]
      if {$at_root} {
        place_at $copy [center [$source getBBox]]
      } else {
        place_at $copy [box_center $group]
      }
      incr driver_copies
    }
    incr cut_nets
  }
  return [list $cut_nets $driver_copies]
}
for {set pass 1} {$pass <= $::env(CTS_CUT_PASSES)} {incr pass} {
  lassign [cut_long_nets [expr {$pass == 1 ? "copy" : "copy$pass"}]] cut_nets driver_copies
  puts "tree: pass $pass, $cut_nets inner nets over $::env(CTS_NET_SPAN_UM) um cut by $driver_copies driver copies"
  if {$cut_nets == 0} break
}

set heads [loads_of $root_net]
puts "root balance: $bypassed single-load head buffers bypassed"
puts "root balance: $removed delay buffers removed, [llength $heads] branches on [$root_net getName]"

# Late leaves. A leaf whose sinks arrive over CTS_LATE_LEAF_PS after the
# median leaf, such as the pixel ingress at the west edge at the end of the
# datapath tree, moves to a copy of its branch head beside it. A buffer at
# the root drives the long wire out to that copy, and the copy becomes a
# branch of its own, balanced with the others below.
estimate_parasitics -placement
sta::worst_slack_cmd max
set leaf_means {}
set late {}
foreach head $heads {
  foreach leaf [leaf_buffers $head] {
    lassign $leaf buffer sinks
    set arrivals [lmap sink $sinks {arrival $sink}]
    set value [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    lappend leaf_means $value
    lappend late [list $head $buffer $value]
  }
}
set median [lindex [lsort -real $leaf_means] [expr {[llength $leaf_means] / 2}]]
set late_leaves {}
foreach entry $late {
  lassign $entry head buffer value
  if {$value > $median + $::env(CTS_LATE_LEAF_PS)} { dict lappend late_leaves $head $buffer }
}

set root_driver [driver_of $root_net]
lassign [[$root_driver getInst] getLocation] root_driver_x root_driver_y
set feed_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
set group_reach [um 30]
set copies 0
dict for {head buffers} $late_leaves {
  set source [$head getInst]
  set is_gate [string match ICG* [[$source getMaster] getName]]

  # Groups of up to eight leaves within 30 um of the group's first leaf
  set groups {}
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($group_x - $x) + abs($group_y - $y) < $group_reach && [llength $members] < 8} {
        lset groups $index 2 [concat $members [list $buffer]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $buffer]] }
  }

  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach buffer $members {
      lassign [$buffer getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "[$source getName]_late_[incr copies]"
    set copy [odb::dbInst_create $block [$source getMaster] $name]
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    if {$is_gate} {
      foreach pin {ENA SE} { [$copy findITerm $pin] connect [[$source findITerm $pin] getNet] }
      set input [$copy findITerm CLK]
      set output [$copy findITerm GCLK]
    } else {
      set input [$copy findITerm A]
      set output [$copy findITerm Y]
    }

    set feed [odb::dbInst_create $block $feed_master ${name}_feed]
    $feed setLocation $root_driver_x [expr {$root_driver_y + 2 * $row_height}]
    $feed setPlacementStatus PLACED
    [$feed findITerm A] connect $root_net
    set feed_net [odb::dbNet_create $block ${name}_feed_net]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    $input connect $feed_net

    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $output connect $net
    set emptied {}
    foreach buffer $members {
      set pin [$buffer findITerm A]
      lappend emptied [$pin getNet]
      $pin disconnect
      $pin connect $net
    }
    prune_by_name $emptied
    lappend heads [$feed findITerm A]
  }
}
puts [format "root balance: median leaf %.1f ps, %d late leaf groups moved to copies of their heads" $median $copies]
detailed_placement

# Branch balance on the latest sinks. Each branch from the root net gets a
# chain of delay buffers that brings its latest sink to CTS_BALANCE_BAND_PS
# under the latest sink of the slowest branch without a chain, as the
# placement estimates give them; a branch within the band gets none. Against
# extraction, the estimates put run F14's branch means between 31 ps late
# and 49 ps early, beside the trunk's common 20 ps, and a chain cannot be
# taken back after routing: chains sized to the slowest estimated mean set
# F14's insertion delay (386.0 ps at SS, where the slowest branch without a
# chain reached 344.9 ps, run T3). Balancing on means also put a branch with
# a wide spread (the ring pairs', 55 ps) a spread's worth over the target.
# The skew that the band leaves is taken by the clock balance of the ECO on
# extracted parasitics, which slows early branches. The chains are of a
# small buffer, so that the root net, which carries every chain's first
# buffer, sees 0.53 fF a chain in place of 2.34.
proc branch_latest {heads} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest {}
  foreach head $heads {
    set arrivals [lmap sink [sinks_below [$head getInst]] {arrival $sink}]
    dict set latest $head [tcl::mathfunc::max {*}$arrivals]
  }
  return $latest
}
set delay_master [$db findMaster $::env(CTS_DELAY_BUFFER)]
if {$delay_master eq "NULL"} { error "no cell $::env(CTS_DELAY_BUFFER)" }
set delays 0
set chained {}
set latest [branch_latest $heads]
for {set pass 1} {$pass <= 4} {incr pass} {
  # The target follows the slowest branch without a chain, since each chain's
  # small first buffer takes load off the root net and speeds every branch
  set free {}
  foreach head $heads {
    if {$head ni $chained} { lappend free [dict get $latest $head] }
  }
  set target [expr {[tcl::mathfunc::max {*}$free] - $::env(CTS_BALANCE_BAND_PS)}]
  set added 0
  foreach head $heads {
    set count [expr {int(floor(($target - [dict get $latest $head]) / $::env(CTS_DELAY_PS)))}]
    if {$count < 1} continue
    lassign [[$head getInst] getLocation] x y
    set net [$head getNet]
    for {set index 0} {$index < $count} {incr index} {
      set name clkdelay_[incr delays]
      set buffer [odb::dbInst_create $block $delay_master $name]
      $buffer setLocation $x [expr {$y + ($index + 1) * $row_height}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      incr added
    }
    $head disconnect
    $head connect $net
    if {$head ni $chained} { lappend chained $head }
  }
  set latest [branch_latest $heads]
  set values [dict values $latest]
  puts [format "root balance pass %d: target %.1f ps, %d delay buffers added, latest sinks of the branches %.1f to %.1f ps" \
    $pass $target $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  if {$added == 0} break
}

# Legal places for the tree buffers
estimate_parasitics -placement
detailed_placement
check_placement -verbose

report_cts -out_file $report_dir/4_1_cts.txt
write_db $flow_dir/4_1_cts.odb
