# Spare flops of the 1.25 GHz grade, after the post-tree repair
source flow/scripts/load.tcl
read_db $flow_dir/4_2_cts_repair.odb
set block [ord::get_db_block]

set handle [open $flow_dir/3_4_spare_flops.txt]
set flops [split [string trim [read $handle]] \n]
close $handle

set blockages [dict create]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  dict set blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $blockage
}

# Each goes to the place that its group's blockage has held since the spare
# stage, with every input on the group's tie net
set added 0
foreach flop $flops {
  lassign $flop name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set place [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  if {![dict exists $blockages $place]} { error "no blockage holds the place of $name" }
  odb::dbBlockage_destroy [dict get $blockages $place]
  dict unset blockages $place

  regexp {^(spare_[0-9]+)_} $name -> prefix
  set net [$block findNet ${prefix}_tie]
  if {$net eq "NULL"} { error "$name has no tie net ${prefix}_tie" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  # The tie net is dont_touch, which also bars new connections
  $net setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
  }
  $net setDoNotTouch 1
  incr added
}
if {[dict size $blockages]} { error "[dict size $blockages] placement blockages left without a spare flop" }

global_connect
check_placement -verbose
puts "Spares: $added flops placed"

write_db $flow_dir/4_cts.odb
