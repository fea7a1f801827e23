# Spare groups of the 1.25 GHz grade, by release 1.3's targets, before the clock tree
source flow/scripts/load.tcl
source flow/scripts/eco1_procs.tcl
source flow/scripts/grade_procs.tcl
read_db $flow_dir/3_3_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

set cells {}
foreach name [list $::env(SPARE_TIE) {*}$::env(SPARE_CELLS)] function [spare_functions] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  lappend cells [list $master $function]
}

set runs [free_runs_by_row $block]
set orients [row_orients $block]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Targets as in release 1.3: in every SPARE_PITCH_UM tile of the core, the
# centroid of its rows where they cover at least a tenth of the tile, and at
# the centroid of a tile's control flops one more for every
# SPARE_CONTROL_FLOPS of them, at most SPARE_CONTROL_MAX
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set targets {}
set sparse 0
for {set tile_x [$core xMin]} {$tile_x < [$core xMax]} {incr tile_x $pitch} {
  for {set tile_y [$core yMin]} {$tile_y < [$core yMax]} {incr tile_y $pitch} {
    set area 0.0
    set sx 0.0
    set sy 0.0
    dict for {row_y segments} $rows {
      if {$row_y < $tile_y || $row_y >= $tile_y + $pitch} continue
      foreach segment $segments {
        lassign $segment x0 x1
        set x0 [expr {max($x0, $tile_x)}]
        set x1 [expr {min($x1, $tile_x + $pitch)}]
        if {$x1 <= $x0} continue
        set piece [expr {double($x1 - $x0) * $row_height}]
        set area [expr {$area + $piece}]
        set sx [expr {$sx + $piece * ($x0 + $x1) / 2.0}]
        set sy [expr {$sy + $piece * ($row_y + $row_height / 2.0)}]
      }
    }
    if {$area < 0.1 * $pitch * $pitch} {
      incr sparse
      continue
    }
    lappend targets [list [expr {round($sx / $area)}] [expr {round($sy / $area)}]]
  }
}
set grid_targets [llength $targets]

set control [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set is_control 0
  foreach pattern $::env(SPARE_CONTROL) {
    if {[string match $pattern [$inst getName]]} { set is_control 1 }
  }
  if {!$is_control} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend control [list [expr {($cx - [$core xMin]) / $pitch}] [expr {($cy - [$core yMin]) / $pitch}]] [list $cx $cy]
}
dict for {tile points} $control {
  set extra [expr {min($::env(SPARE_CONTROL_MAX), [llength $points] / $::env(SPARE_CONTROL_FLOPS))}]
  if {!$extra} continue
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  for {set index 0} {$index < $extra} {incr index} {
    lappend targets [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}

# A macro may not lie between a group's tie cell and any of its cells, so no
# tie net crosses one
proc across_macro {x0 y0 x1 y1} {
  set span [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  foreach macro $::macros {
    if {[boxes_overlap $span $macro]} { return 1 }
  }
  return 0
}

# Nearest free place for a cell of the given width to a point, within the
# radius and on the tie cell's side of every macro, as {distance x y}, or
# empty. Distance is from the cell's centre, as in release 1.3.
proc nearest_place {x y width radius tie} {
  set best {}
  set origin [$::core xMin]
  set bottom [$::core yMin]
  set first [expr {max(0, ($y - $radius - $bottom) / $::row_height - 1)}]
  set last [expr {($y + $radius - $bottom) / $::row_height + 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set row_y [expr {$bottom + $index * $::row_height}]
    if {![dict exists $::runs $row_y]} continue
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $radius} continue
    foreach run [dict get $::runs $row_y] {
      lassign $run x0 x1
      if {$x1 - $x0 < $width || $x1 < $x - $radius || $x0 > $x + $radius} continue
      set place [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set place [expr {$place - ($place - $origin) % $::site_width}]
      if {$place < $x0} { incr place $::site_width }
      if {$place + $width > $x1} continue
      set distance [expr {abs($place + $width / 2 - $x) + $dy}]
      if {$distance > $radius} continue
      if {[llength $best] && $distance >= [lindex $best 0]} continue
      if {[llength $tie] && [across_macro {*}$tie $place $row_y]} continue
      set best [list $distance $place $row_y]
    }
  }
  return $best
}

# Takes a place out of its row's free runs
proc occupy {x y width} {
  set kept {}
  foreach run [dict get $::runs $y] {
    lassign $run x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      if {$x > $x0} { lappend kept [list $x0 $x] }
      if {$x + $width < $x1} { lappend kept [list [expr {$x + $width}] $x1] }
    } else {
      lappend kept $run
    }
  }
  dict set ::runs $y $kept
}

# Groups: the tie cell nearest the target, then each spare nearest it on the
# tie cell's side of every macro. A target where a cell finds no place within
# SPARE_RADIUS_UM gets no group, and a group takes its target's number.
set radius [expr {round($::env(SPARE_RADIUS_UM) * $dbu)}]
set flop_places {}
set placed 0
set without_room {}
set farthest 0.0
for {set number 0} {$number < [llength $targets]} {incr number} {
  lassign [lindex $targets $number] x y
  set saved $runs
  set places {}
  set tie {}
  foreach cell $cells {
    set width [[lindex $cell 0] getWidth]
    set found [nearest_place $x $y $width $radius $tie]
    if {![llength $found]} break
    lassign $found distance px py
    occupy $px $py $width
    if {![llength $tie]} { set tie [list $px $py] }
    lappend places [list $px $py $distance]
  }
  if {[llength $places] < [llength $cells]} {
    set runs $saved
    lappend without_room $number
    continue
  }

  set prefix [format "spare_%03d" $number]
  set net [odb::dbNet_create $block ${prefix}_tie]
  foreach cell $cells place $places {
    lassign $cell master function
    lassign $place px py distance
    set farthest [expr {max($farthest, $distance / double($dbu))}]

    # The scan restitch after the clock tree counts every scan flop as a
    # chain member, so the spare flop comes after it (grade_3_spare_flops.tcl);
    # until then a blockage holds its place
    if {[$master isSequential]} {
      odb::dbBlockage_create $block $px $py [expr {$px + [$master getWidth]}] [expr {$py + [$master getHeight]}]
      lappend flop_places [list ${prefix}_$function [$master getName] $px $py [dict get $orients $py]]
      continue
    }

    set inst [odb::dbInst_create $block $master ${prefix}_$function]
    $inst setOrient [dict get $orients $py]
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$function eq "tielo" ? [$mterm getName] eq $::env(SPARE_TIE_PIN) : [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
  }
  incr placed
}

set handle [open $flow_dir/3_4_spare_flops.txt w]
foreach flop $flop_places { puts $handle $flop }
close $handle

# Repair may neither size, buffer nor move the spares. The flop is left
# free, since a dont_touch flop stops the tree builder (ODB-0370).
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]]} { $net setDoNotTouch 1 }
}
check_placement -verbose

set summary [list \
  "Spares: [llength $targets] targets ($grid_targets in tiles, [expr {[llength $targets] - $grid_targets}] for control flops; $sparse tiles with under a tenth of rows)" \
  "Spares: $placed groups of [llength $cells] cells placed; [llength $without_room] targets without room ($without_room); farthest cell [format %.1f $farthest] um from its target" \
  "Spares: [llength $flop_places] flop places held for the stage after the post-tree repair"]
set report [open $report_dir/3_4_spares.txt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report

write_db $flow_dir/3_place.odb
