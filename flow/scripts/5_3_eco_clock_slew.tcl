# Timing ECO on the routed database: clock-pin slew at TT. The limit on the
# clock pins of the registers holds at the typical corner, which the other ECO
# sessions do not load. Run F10 left four flop clock pins of one leaf at
# 60.2 ps, over the 60 ps limit: the BUFx16f leaf driver of 15 sinks reached
# 60.0 ps on the routed tree before the ECO. Here a tree buffer that drives a
# register clock pin over CLOCK_SLEW_TT_PS at TT is named for the next drive
# of its family and Vt, and 5_3_eco_buffers.tcl sizes it, legalizes it and
# routes its nets again. A driver with no larger size is listed and left.
#
# The session loads TT alone. Inputs: CLOCK_SLEW_DB and CLOCK_SLEW_SPEF, the
# database and its parasitics; CLOCK_SLEW_LIST, the file for the sizes (empty:
# report only); CLOCK_SLEW_SPLITS, the file for the drivers to split (read
# only with a list); CLOCK_SLEW_REPORT, the report.
set load_corners tt
source flow/scripts/load.tcl
read_db $::env(CLOCK_SLEW_DB)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef -corner tt $::env(CLOCK_SLEW_SPEF)
set block [ord::get_db_block]

# The drive ladder of the tree buffers
set ladder {BUFx12f BUFx16f BUFx24}
set bound $::env(CLOCK_SLEW_TT_PS)

# Worst clock-pin slew of each driver
set worst [dict create]
set pins 0
set overall 0.0
set overall_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
  incr pins
  if {$slew > $overall} {
    set overall $slew
    set overall_pin [get_full_name $pin]
  }
  if {$slew <= $bound} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { error "[get_full_name $pin]: [llength $driver] drivers on [get_full_name $net]" }
  # The database's name, since a name with brackets reads escaped there
  set cell [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
  if {![dict exists $worst $cell] || $slew > [dict get $worst $cell]} { dict set worst $cell $slew }
}
if {$pins == 0} { error "no register clock pins" }

set report [open $::env(CLOCK_SLEW_REPORT) w]
puts $report [format "clock-pin slew at TT: %d pins, worst %.1f ps at %s, bound %s ps" $pins $overall $overall_pin $bound]
set sizes {}
set splits {}
set left 0
foreach cell [lsort [dict keys $worst]] {
  set slew [dict get $worst $cell]
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} { error "no cell $cell" }
  set master [[$inst getMaster] getName]
  set larger ""
  if {[regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_(?:SL|L|R))$} $master -> size suffix]} {
    set step [lsearch $ladder $size]
    if {$step >= 0 && $step + 1 < [llength $ladder]} { set larger [lindex $ladder [expr {$step + 1}]]$suffix }
  }
  # A driver far over the bound has a wire-bound net, which a larger drive
  # barely helps (run F22: BUFx12f to BUFx16f took a leaf of 22 sinks from
  # 68.1 to 67.3 ps): a copy of it takes half the sinks instead (trial K5:
  # the worst clock pin at TT then 40.6 ps)
  if {$slew > $bound + $::env(CLOCK_SLEW_SPLIT_PS)} {
    puts $report [format "  %s %s: %.1f ps, split" $cell $master $slew]
    lappend splits $cell
    continue
  }
  if {$larger eq ""} {
    puts $report [format "  %s %s: %.1f ps, no larger drive, left" $cell $master $slew]
    incr left
    continue
  }
  puts $report [format "  %s %s: %.1f ps, to %s" $cell $master $slew $larger]
  lappend sizes [list $cell $master $larger]
}
close $report
puts [exec cat $::env(CLOCK_SLEW_REPORT)]

if {$::env(CLOCK_SLEW_LIST) ne ""} {
  set handle [open $::env(CLOCK_SLEW_LIST) w]
  foreach size $sizes { puts $handle $size }
  close $handle
  set handle [open $::env(CLOCK_SLEW_SPLITS) w]
  foreach cell $splits { puts $handle $cell }
  close $handle
  puts "ECO clock slew: [llength $sizes] tree buffers to a larger drive, [llength $splits] to split, $left left"
}
