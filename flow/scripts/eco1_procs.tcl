# Routing of the start as the ECO's new cells see it, by row: every M1 shape
# and every M2 shape (wires and the enclosures of V1 and V2 vias), each
# widened by its layer's spacing, as {x0 y0 x1 y1} boxes in the arrays
# ::routing(M1,y) and ::routing(M2,y), y being the row's lower edge. A via's
# outline on the layer stands for its enclosure.
proc routing_by_row {block} {
  set tech [[ord::get_db] getTech]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set spacing [dict create $m1 [$m1 getSpacing] $m2 [$m2 getSpacing]]
  set core_y [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  array unset ::routing
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set layers {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} continue
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            if {$layer eq $m1 || $layer eq $m2} { lappend layers $layer }
          }
        } elseif {[$shape getTechLayer] eq $m1 || [$shape getTechLayer] eq $m2} {
          set layers [list [$shape getTechLayer]]
        }
        foreach layer $layers {
          set space [dict get $spacing $layer]
          set box [list [expr {[$shape xMin] - $space}] [expr {[$shape yMin] - $space}] \
            [expr {[$shape xMax] + $space}] [expr {[$shape yMax] + $space}]]
          set low [expr {max(0, ([lindex $box 1] - $core_y) / $row_height)}]
          set high [expr {([lindex $box 3] - 1 - $core_y) / $row_height}]
          for {set row $low} {$row <= $high} {incr row} {
            lappend ::routing([$layer getName],[expr {$core_y + $row * $row_height}]) $box
          }
        }
      }
    }
  }
}

# M1 boxes of each signal pin of a master placed at x y in a row of the
# given orientation (R0 or MX), in block coordinates; pins with M2 of their
# own are left out
proc pin_boxes {master x y orient} {
  set height [$master getHeight]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    set on_m2 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M2"} { set on_m2 1 }
        if {[[$box getTechLayer] getName] ne "M1"} continue
        if {$orient eq "MX"} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] \
            [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
        } else {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
    # a pin with M2 of its own is reached on M2
    if {$on_m2} continue
    lappend pins [$mterm getName] $boxes
  }
  return $pins
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# M2 of a master placed at x y in a row of the given orientation, pins and
# obstructions, in block coordinates (the scan flip-flops have pins and
# wiring on M2)
proc m2_shapes {master x y orient} {
  set height [$master getHeight]
  set boxes {}
  set geometry [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend geometry {*}[$mpin getGeometry] }
  }
  foreach box $geometry {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} continue
    if {$orient eq "MX"} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] \
        [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
    } else {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}
