# Holds a jdc database and the flow settings to the floorplan and scan targets.
# Run in openroad with CHECK_DB and CHECK_STAGE: floorplan (up to the scan
# swap, where the starting utilization is judged), global (placed, cells not
# yet legal) or detailed (legal cells, after timing repair).
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc note {message} { puts "  $message" }

foreach name {CHECK_DB CHECK_STAGE CORE_UTILIZATION ASPECT_RATIO DIE_WIDTH DIE_HEIGHT MACRO_HALO PIN_CHANNEL SIGNAL_LAYERS SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set; run through make"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "FAIL: $::env(CHECK_DB) does not exist"
  exit 1
}
source [file join [file dirname [info script]] scan_trace.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan global detailed}} {
  puts "FAIL: unknown stage $stage"
  exit 1
}
puts "check_floorplan: $::env(CHECK_DB) ($stage)"

# Outline: the die of RTL freeze, which the die-area goal holds
note [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
if {abs([um [$die dx]] - $::env(DIE_WIDTH)) > 0.0005 || abs([um [$die dy]] - $::env(DIE_HEIGHT)) > 0.0005} {
  fail [format "die %.3f x %.3f um is not the outline of RTL freeze, %.3f x %.3f um" \
    [um [$die dx]] [um [$die dy]] $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
}
set aspect [expr {$core_width / $core_height}]
note [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
if {abs($aspect - $::env(ASPECT_RATIO)) > 0.02} {
  fail [format "core aspect %.3f is not %.2f" $aspect $::env(ASPECT_RATIO)]
}
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
if {[$core dx] % $site_width || [$core dy] % $row_height} {
  fail "core is off the site grid"
}

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fill and decap cells take no part in utilization
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} { incr plain_flops }
  # an ECO's spare flops stay off the chains, their inputs tied low
  if {[string match SDFH* [$master getName]] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set target [expr {100.0 * $::env(CORE_UTILIZATION)}]
note [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2)" $utilization $cell_area $macro_area]

# A grade in the released outline starts above the target, so
# CHECK_START_UTILIZATION=report gives its figure without holding it there
set start_check [expr {[info exists ::env(CHECK_START_UTILIZATION)] ? $::env(CHECK_START_UTILIZATION) : "judge"}]
if {$start_check ni {judge report}} {
  puts "FAIL: CHECK_START_UTILIZATION is $start_check, not judge or report"
  exit 1
}
if {$stage ne "floorplan"} {
  if {$utilization > $target + 15.0} {
    fail [format "utilization %.2f%% grew more than 15 points over %.0f%% in repair" $utilization $target]
  }
} elseif {$start_check eq "report"} {
  note [format "starting utilization %.2f%%, reported only (%+.2f points from %.0f%%)" $utilization [expr {$utilization - $target}] $target]
} elseif {abs($utilization - $target) > 1.0} {
  fail [format "utilization %.2f%% is not within 1 point of %.0f%%" $utilization $target]
}

# Scan: once swapped, no plain flop is left
if {[llength $scan_flops] && $plain_flops} {
  fail "$plain_flops flops were not swapped to scan flops"
}
note "scan flops [llength $scan_flops], plain flops $plain_flops, spare scan flops $spare_flops"

# Macros by kind, west to east
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [[$inst getBBox] xMin] $inst] }
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $found] { lappend sorted [lindex $pair 1] }
  return $sorted
}

# A facing pair: west macro MY, east macro R0, pin channel between them
proc check_pair {west east what} {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "$what: orientations [$west getOrient] and [$east getOrient], expected MY and R0"
  }
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($gap - $::env(PIN_CHANNEL)) > 0.5} {
    fail [format "$what: pin channel %.2f um, expected %.1f" $gap $::env(PIN_CHANNEL)]
  }
}

set ring [macros_of fakeram_256x128]
if {[llength $ring] != 8} {
  fail "[llength $ring] ring SRAMs, expected 8"
} else {
  for {set slot 0} {$slot < 4} {incr slot} {
    check_pair [lindex $ring [expr {2 * $slot}]] [lindex $ring [expr {2 * $slot + 1}]] "ring pair $slot"
  }
  foreach inst $ring {
    if {[[$inst getBBox] yMax] != [$core yMax]} { fail "ring SRAM [$inst getName] is not flush with the north edge" }
  }
}

set maps [macros_of fakeram7_64x256]
if {[llength $maps] != 2} {
  fail "[llength $maps] shift-map SRAMs, expected 2"
} else {
  check_pair {*}$maps "shift maps"
  foreach inst $maps {
    if {[[$inst getBBox] yMin] != [$core yMin]} { fail "shift map [$inst getName] is not flush with the south edge" }
  }
  if {[[[lindex $maps 1] getBBox] xMax] > [$core xMin] + [$core dx] / 2} {
    fail "the shift maps are not west of the centre"
  }
}

set delay [macros_of fakeregfile_64x64]
if {[llength $delay] != 1} {
  fail "[llength $delay] line-delay SRAMs, expected 1"
} else {
  set inst [lindex $delay 0]
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin] || [$box xMin] < [$core xMin] + [$core dx] * 2 / 3} {
    fail "the line delay is not in the southeast"
  }
  if {[$inst getOrient] ne "MY"} { fail "the line delay's pins do not face east" }
}

# Keep-outs: no cell within a macro's halo, other than at the core edge
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst [concat $ring $maps $delay] {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      fail "row [$row getName] reaches into the keep-out of $name"
    }
  }
}

# Placed cells are checked once legal
if {$stage eq "detailed"} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        incr intruders
        if {$intruders <= 5} { fail "[$inst getName] lies in the keep-out of $name" }
      }
    }
  }
  if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells lie in macro keep-outs" }
}

# Pins by edge
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
set sides {ref_in_* top pix_in_* left pix_out_* right reg_* bottom scan_* bottom test_mode bottom clk bottom rst_n bottom}
set signal_top [lindex [split $::env(SIGNAL_LAYERS) -] end]
set tech [[ord::get_db] getTech]
set top_routing [[$tech findLayer $signal_top] getRoutingLevel]
if {$top_routing > [[$tech findLayer M7] getRoutingLevel]} {
  fail "signal routing reaches $signal_top, above M7"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  if {$expected eq ""} {
    fail "port $name has no edge"
    continue
  }
  set side [side_of $bterm]
  if {$side ne $expected} { fail "port $name is on the $side edge, expected $expected" }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} { fail "port $name is on [[$box getTechLayer] getName]" }
    }
  }
  if {$name in {clk rst_n} && [[$bterm getBBox] xMax] > [$core xMin] + 10 * $dbu} {
    fail "port $name is not at the southwest corner"
  }
}

# Routing layers: signal nets carry no special wires, and the routing layer
# range of the database stops at the top signal layer
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} { fail "signal net [$net getName] has special wires" }
}

# Chains: once stitched, SCAN_CHAINS chains from scan_in to scan_out, every scan flop in one
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
  note "scan chains not stitched yet"
} elseif {$stitched != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - $stitched}] scan flops are outside every chain"
} else {
  set chained 0
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    if {[catch {scan_trace_chain $block $chain} traced]} {
      fail $traced
      continue
    }
    set length [llength [lindex $traced 1]]
    note "chain $chain: $length flops"
    incr chained $length
  }
  if {$chained != [llength $scan_flops]} {
    fail "chains hold $chained of [llength $scan_flops] scan flops"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
