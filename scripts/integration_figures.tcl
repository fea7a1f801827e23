# Physical figures of the hand-off for the integration notes, read from a
# database (FIGURES_DB, normally the final one): outline and core, signal pins
# by edge and port group, and the M9 supply straps by net. Prints plain text;
# the notes' tables are written from it by hand, naming the run.
if {![info exists ::env(FIGURES_DB)] || ![file exists $::env(FIGURES_DB)]} {
  error "FIGURES_DB is not set or does not exist"
}
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

set die [$block getDieArea]
set core [$block getCoreArea]
puts "outline: [um [$die dx]] x [um [$die dy]] um, area [format %.0f [expr {[$die dx] * [$die dy] / double($dbu) / $dbu}]] um2"
puts "core: [um [$core dx]] x [um [$core dy]] um, area [format %.0f [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]] um2,\
 margins west [um [expr {[$core xMin] - [$die xMin]}]] east [um [expr {[$die xMax] - [$core xMax]}]]\
 south [um [expr {[$core yMin] - [$die yMin]}]] north [um [expr {[$die yMax] - [$core yMax]}]] um"

# Signal pins: edge, group (name up to the first bracket), layer, extent along the edge
set groups [dict create]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} { set edge $name; set nearest $distance }
  }
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach pinbox [$pin getBoxes] { set layer [[$pinbox getTechLayer] getName] }
  }
  set along [expr {$edge in {west east} ? $y : $x}]
  regsub {\[.*$} [$bterm getName] "" group
  set bit [expr {[regexp {\[([0-9]+)\]$} [$bterm getName] -> index] ? $index : ""}]
  dict lappend groups [list $edge $group $layer] [list $along $bit]
  incr count
}
puts "signal pins: $count"
# Each group in runs along its edge, a run ending where the next pin lies more
# than 5 um further on; each run with its pins, bits and extent
foreach key [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
  lassign $key edge group layer
  set runs {}
  set current {}
  foreach pin [lsort -integer -index 0 [dict get $groups $key]] {
    if {[llength $current] && [lindex $pin 0] - [lindex $current end 0] > [expr {5 * $dbu}]} {
      lappend runs $current
      set current {}
    }
    lappend current $pin
  }
  lappend runs $current
  foreach run $runs {
    set bits [lsearch -all -inline -not -exact [lmap pin $run {lindex $pin 1}] ""]
    set range ""
    if {[llength $bits]} {
      set high [tcl::mathfunc::max {*}$bits]
      set low [tcl::mathfunc::min {*}$bits]
      # a range only where the run holds every bit between its ends
      set range [expr {[llength [lsort -unique $bits]] == $high - $low + 1 ? "\[$high:$low\]" : " (bits $low to $high, not all)"}]
    }
    puts [format "  pins %-6s %-18s %-3s %4d  %s = %s to %s" $edge $group$range $layer [llength $run] \
      [expr {$edge in {west east} ? "y" : "x"}] [um [lindex $run 0 0]] [um [lindex $run end 0]]]
  }
}

# M9 straps of each supply net: count, width, centres in x, extent in y
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set centres {}
  set widths {}
  set bottoms {}
  set tops {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
      lappend widths [expr {[$wire xMax] - [$wire xMin]}]
      lappend bottoms [$wire yMin]
      lappend tops [$wire yMax]
    }
  }
  if {![llength $centres]} { error "no M9 strap on [$net getName]" }
  set centres [lsort -integer -unique $centres]
  puts "straps [$net getName] M9: [llength $centres], width [um [tcl::mathfunc::min {*}$widths]] to [um [tcl::mathfunc::max {*}$widths]] um,\
 y [um [tcl::mathfunc::min {*}$bottoms]] to [um [tcl::mathfunc::max {*}$tops]] um"
  puts "  x: [lmap centre $centres {um $centre}]"
}
