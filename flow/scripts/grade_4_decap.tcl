# Decap fill of the 1.25 GHz grade, after global routing
source flow/scripts/load.tcl
source flow/scripts/grade_procs.tcl
read_db $flow_dir/5_1_1_global_route.odb
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_origin [[$block getCoreArea] xMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]

proc implant_of {master} {
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} { return [$layer getName] }
  }
  return none
}

# Decap masters by implant and width in sites
set decaps [dict create]
foreach name $::env(DECAP_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  dict set decaps [implant_of $master] [expr {[$master getWidth] / $site_width}] $master
}
set widths [lsort -integer -decreasing [dict keys [lindex [dict values $decaps] 0]]]

# Widths that cover the most of a run of sites, wider first where two sets
# cover as many; the sites left over take fillers later
set covered {0}
set choice {0}
proc cover {sites} {
  while {[llength $::covered] <= $sites} {
    set n [llength $::covered]
    set best [lindex $::covered end]
    set best_width 0
    foreach width $::widths {
      if {$width > $n} continue
      set value [expr {[lindex $::covered [expr {$n - $width}]] + $width}]
      if {$value > $best} {
        set best $value
        set best_width $width
      }
    }
    lappend ::covered $best
    lappend ::choice $best_width
  }
  set pieces {}
  while {$sites > 0} {
    set width [lindex $::choice $sites]
    if {$width == 0} {
      incr sites -1
    } else {
      lappend pieces $width
      incr sites -$width
    }
  }
  return [lsort -integer -decreasing $pieces]
}

# The cell whose edge meets a gap, by row and x
set edges [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict set edges right,$y,[$box xMax] [$inst getMaster]
    dict set edges left,$y,[$box xMin] [$inst getMaster]
  }
}

# Decaps in every gap, in the implant of the cell on the gap's left (on its
# right at a row's start), as in release 1.3. A gap of DECAP_RESERVE_GAP
# sites or more keeps its first DECAP_RESERVE_SITES sites free for the hold
# cells of the ECO after detailed routing, which are legalized with every
# other cell locked. Fillers come after that ECO.
set placed 0
set reserved 0
set capacitance_ff [dict create {*}$::env(DECAP_CAPACITANCE_FF)]
set total_ff 0.0
set orients [row_orients $block]
dict for {y runs} [free_runs_by_row $block] {
  set row_index [expr {($y - $core_y) / $row_height}]
  set orient [dict get $orients $y]
  foreach run $runs {
    lassign $run x0 x1
    set neighbour NULL
    if {[dict exists $edges right,$y,$x0]} {
      set neighbour [dict get $edges right,$y,$x0]
    } elseif {[dict exists $edges left,$y,$x1]} {
      set neighbour [dict get $edges left,$y,$x1]
    }
    if {$neighbour eq "NULL"} { error "gap at $x0 $y has no cell at either end" }
    set implant [implant_of $neighbour]
    if {![dict exists $decaps $implant]} { error "no decap for implant $implant" }
    set sites [expr {($x1 - $x0) / $site_width}]
    if {$sites >= $::env(DECAP_RESERVE_GAP)} {
      incr x0 [expr {$::env(DECAP_RESERVE_SITES) * $site_width}]
      incr sites -$::env(DECAP_RESERVE_SITES)
      incr reserved
    }
    foreach width [cover $sites] {
      set master [dict get $decaps $implant $width]
      set name [format "DECAP_%d_%d" $row_index [expr {($x0 - $site_origin) / $site_width}]]
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} { error "decap at $x0 $y: name $name taken" }
      $inst setOrient $orient
      $inst setLocation $x0 $y
      $inst setPlacementStatus PLACED
      incr x0 [expr {$width * $site_width}]
      incr placed
      set total_ff [expr {$total_ff + [dict get $capacitance_ff [$master getName]]}]
    }
  }
}

global_connect
check_placement -verbose
puts [format "Decap: %d cells, %.1f pF at TT; %d gaps keep %d sites free for hold cells" \
  $placed [expr {$total_ff / 1000.0}] $reserved $::env(DECAP_RESERVE_SITES)]

write_db $flow_dir/5_1_global_route.odb
