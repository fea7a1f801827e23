# Free sites of a placed block, shared by the grade's spare and decap stages

# Free runs of sites in every row, as a dict from a row's lower edge to its
# {x0 x1} runs, west to east. Placed cells and hard placement blockages take
# their sites; soft blockages take none.
proc free_runs_by_row {block} {
  set taken [dict create]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y [[$block getCoreArea] yMin]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
  }
  foreach box $boxes {
    set first [expr {$core_y + max(0, ([$box yMin] - $core_y) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }

  set runs [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x [$box xMin]
    set row_end [$box xMax]
    set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach interval $used {
      lassign $interval a b
      if {$b <= $x} continue
      if {$a >= $row_end} break
      if {$a > $x} { dict lappend runs $y [list $x $a] }
      set x [expr {max($x, $b)}]
    }
    if {$x < $row_end} { dict lappend runs $y [list $x $row_end] }
  }
  dict for {y row_runs} $runs {
    dict set runs $y [lsort -integer -index 0 $row_runs]
  }
  return $runs
}

# Row orientation by lower edge
proc row_orients {block} {
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  return $orients
}
