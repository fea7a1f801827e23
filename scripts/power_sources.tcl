# Power sources for sign-off's IR check: the chip's bumps over the block, each
# bump's landing pad as points on the M9 straps of its own net under the pad.
# Prints the [power] table of signoff/jdc.common.toml.
foreach name {POWER_DB BUMP_PITCH BUMP_PAD} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)

# M9 straps of each supply net, in um
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength [dict get $straps $net_name]]} { error "no M9 straps on $net_name" }
}

# The die origin sits on a VDD bump; bumps alternate VDD and VSS on the lattice
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set stranded {}
for {set column 0} {$column * $pitch <= $width + $pad / 2} {incr column} {
  for {set row 0} {$row * $pitch <= $height + $pad / 2} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$column * $pitch}]
    set y [expr {$row * $pitch}]
    set found 0
    foreach strap [dict get $straps $net] {
      lassign $strap x1 y1 x2 y2
      set left [expr {max($x1, $x - $pad / 2)}]
      set right [expr {min($x2, $x + $pad / 2)}]
      set bottom [expr {max($y1, $y - $pad / 2)}]
      set top [expr {min($y2, $y + $pad / 2)}]
      if {$left >= $right || $bottom >= $top} continue
      # Three points along the strap's centre line under the pad
      set middle [expr {($left + $right) / 2}]
      foreach fraction {0.1 0.5 0.9} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $middle [expr {$bottom + $fraction * ($top - $bottom)}]]
      }
      set found 1
    }
    if {$found} {
      dict incr bumps $net
    } else {
      lappend stranded [format {%s (%.1f, %.1f)} $net $x $y]
    }
  }
}

# A bump over the core that feeds nothing would leave its neighbours a larger
# share, so the table is refused
if {[llength $stranded]} {
  error "bumps with no M9 strap of their own net under the pad: [join $stranded {, }]"
}

puts "# [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps of $pad um on a $pitch um checkerboard"
puts {[power]}
puts {mode = "func"}
foreach net {VDD VSS} {
  puts "sources.$net = \["
  puts "  [join [dict get $points $net] ",\n  "],"
  puts "\]"
}
