# Read-back of the hand-off views in a fresh session, one step (READ_STEP) a run
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set step $::env(READ_STEP)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "read_back: FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "read_back $::step: FAIL, [llength $::failures] problems"
    exit 1
  }
  puts "read_back $::step: PASS"
  exit 0
}

suppress_msg 1111 1212

# Layers of a list of dbBox shapes, in order of first use
proc box_layers {boxes} {
  set layers {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    set name [$layer getName]
    if {$name ni $layers} { lappend layers $name }
  }
  return $layers
}

# Abstract and netlist: the platform's LEFs, the block's LEF, then the netlist
# (READ_NETLIST) linked against them in OpenROAD
if {$step eq "netlist"} {
  suppress_message ORD 2011
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_lef $handoff/$design.lef

  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set master [$db findMaster $design]
  if {$master eq "NULL"} {
    fail "no macro $design in $design.lef"
    finish
  }
  puts [format "%s.lef: class %s, %.3f x %.3f um, %d pins" $design [$master getType] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength [$master getMTerms]]]
  if {[$master getType] ne "BLOCK"} { fail "$design is of class [$master getType], not BLOCK" }

  set lef_pins [dict create]
  set signal_layers {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    set layers [box_layers $boxes]
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
    switch [$mterm getSigType] {
      POWER - GROUND {
        puts [format "  supply pin %s (%s): %d shapes on %s" [$mterm getName] [$mterm getSigType] [llength $boxes] [join $layers ,]]
        if {$layers ne "M9"} { fail "supply pin [$mterm getName] on $layers, not M9" }
      }
      default {
        if {![llength $layers]} { fail "pin [$mterm getName] has no shape" }
        foreach layer $layers {
          if {$layer ni $signal_layers} { lappend signal_layers $layer }
        }
      }
    }
  }
  puts "  signal pins on [join [lsort $signal_layers] ,]"
  foreach kind {POWER GROUND} {
    if {![llength [lsearch -all -index 1 [dict values $lef_pins] $kind]]} { fail "no $kind pin in $design.lef" }
  }
  puts "  obstructions on [join [box_layers [$master getObstructions]] ,]"

  set netlist $::env(READ_NETLIST)
  read_verilog $handoff/$netlist
  link_design $design
  set block [ord::get_db_block]

  # Ports of the netlist against the pins of the abstract
  set ports 0
  foreach bterm [$block getBTerms] {
    incr ports
    set name [$bterm getName]
    if {![dict exists $lef_pins $name]} {
      fail "port $name of $netlist has no pin in $design.lef"
      continue
    }
    lassign [dict get $lef_pins $name] direction kind
    if {$direction ne [$bterm getIoType]} { fail "port $name is [$bterm getIoType] in $netlist and $direction in $design.lef" }
    dict unset lef_pins $name
  }
  dict for {name pin} $lef_pins {
    if {[lindex $pin 1] ni {POWER GROUND}} { fail "pin $name of $design.lef is no port of $netlist" }
  }

  # Instances by kind
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
    dict incr counts $kind
  }
  puts "$netlist: $ports ports, [llength [$block getNets]] nets, [llength [$block getInsts]] instances"
  dict for {kind count} $counts {
    puts [format "  %-14s %7d" $kind $count]
  }
  set macros [expr {[dict exists $counts macro] ? [dict get $counts macro] : 0}]
  if {$macros != 11} { fail "$netlist holds $macros macros, not 11" }
  set physical 0
  foreach kind {core_welltap core_spacer core_antennacell} {
    if {[dict exists $counts $kind]} { incr physical [dict get $counts $kind] }
  }
  if {[string match *_physical.v $netlist]} {
    if {$physical == 0} { fail "$netlist holds no tap or fill cell" }
    foreach supply {VDD VSS} {
      if {[$block findBTerm $supply] eq "NULL"} { fail "$netlist has no $supply port" }
    }
  } elseif {$physical > 0} {
    fail "$netlist holds $physical tap or fill cells"
  }
  finish
}

# Timing model of one mode at one corner: the Liberty model (READ_MODEL)
# linked as the only cell of a wrapper with the block's ports, under the
# mode's port constraints and with the corner's cell views for the port drivers
if {$step eq "model"} {
  set corner $::env(CORNER)
  foreach lib $::env(${corner}_LIBS) {
    read_liberty $lib
  }
  read_liberty $handoff/$::env(READ_MODEL)
  read_verilog $::env(READ_WRAPPER)
  link_design ${design}_top
  read_sdc $::env(READ_SDC)

  set instance u_$design
  set arcs [dict create]
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells $instance]]] {
    set from [get_property [$edge from_pin] lib_pin_name]
    set to [get_property [$edge to_pin] lib_pin_name]
    dict lappend arcs $to "[$edge role]:$from"
  }
  set without $::env(READ_NO_ARCS)
  set counted [dict create]
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$name in {VDD VSS}} continue
    set roles {}
    if {[dict exists $arcs $name]} {
      foreach arc [dict get $arcs $name] {
        lappend roles [lindex [split $arc :] 0]
      }
    }
    set roles [lsort -unique $roles]
    dict lappend counted "$direction [join $roles ,]" $name
    if {$name in $without} {
      if {[llength $roles] && $roles ne "clock tree path"} { fail "$name should have no arc, has $roles" }
      continue
    }
    if {$direction eq "input" && "setup" ni $roles} { fail "input $name has no setup arc" }
    if {$direction eq "input" && "hold" ni $roles && $name ni $::env(READ_NO_HOLD)} { fail "input $name has no hold arc" }
    if {$direction eq "output" && "Reg Clk to Q" ni $roles} { fail "output $name has no clock-to-output arc" }
  }
  dict for {kind names} $counted {
    puts [format "  %-40s %4d  %s" $kind [llength $names] [lrange $names 0 2]]
  }

  # Ports whose every check or clock-to-output arc must come from one clock
  # (READ_CLOCKED, port and clock in pairs): the scan ports in shift mode
  set clocked_outputs {}
  set by_clock [dict create]
  foreach {name clock} $::env(READ_CLOCKED) {
    set direction [get_property [get_pins $instance/$name] direction]
    set wanted [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
    if {$direction eq "output"} { lappend clocked_outputs $name }
    set arcs_here [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    set missing {}
    foreach role $wanted {
      if {"$role:$clock" ni $arcs_here} { lappend missing $role }
    }
    foreach arc $arcs_here {
      lassign [split $arc :] role from
      if {$role in $wanted && $from ne $clock} { fail "$direction $name has a $role arc from $from, not from $clock" }
    }
    if {[llength $missing]} {
      fail "$direction $name has no [join $missing { or }] arc from $clock"
    } else {
      dict incr by_clock "$direction $clock"
    }
  }
  dict for {kind count} $by_clock {
    puts [format "  %-40s %4d" "$kind, every arc from it" $count]
  }

  report_checks -path_delay max -group_path_count 1 -digits 1
  report_checks -path_delay min -group_path_count 1 -digits 1
  report_checks -to [get_ports {pix_out_tdata[0]}] -path_delay max -digits 1
  if {[llength $clocked_outputs]} {
    report_checks -to [get_ports $clocked_outputs] -path_delay max -digits 1
  }
  check_setup -unconstrained_endpoints
  finish
}

# Parasitics at one corner: the netlist with the corner's cell views, the SPEF
# annotated onto it, and the func SDC's worst paths
if {$step eq "parasitics"} {
  set corner $::env(CORNER)
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $handoff/$design.v
  link_design $design
  read_spef $handoff/${design}_$corner.spef

  # A driver without parasitics fails unless its net has no load: the unread
  # inputs, the clock tree's dummy loads and unused SRAM outputs have no wire
  with_output_to_variable summary { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $summary -> unannotated]} {
    fail "no annotation summary"
  }
  set loadless 0
  foreach line [split $summary \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[string first / $name] >= 0} {
      set object [get_pins -quiet $name]
      set net [get_nets -quiet -of_objects $object]
    } else {
      set object [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {![llength $object]} {
      fail "unannotated driver $name not found in the netlist"
      continue
    }
    set loads 0
    if {[llength $net]} {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      fail "driver $name has $loads loads and no parasitics"
    } else {
      incr loadless
    }
  }
  puts "${design}_$corner.spef: $unannotated drivers unannotated, $loadless of them without a load"
  if {[regexp {Found (\d+) partially unannotated drivers} $summary -> partial] && $partial > 0} {
    fail "$partial drivers partly without parasitics"
  }

  read_sdc $handoff/${design}_func.sdc
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -digits 1
  finish
}

puts "read_back: FAIL unknown step $step"
exit 1
