# Clock balance on the routed tree by Vt
#
# The tree stage balances on estimated wires, and routing left its branches
# up to 80 ps apart (run F7b). On extracted parasitics, a tree cell whose
# earliest sink lies more than CLOCK_BALANCE_SPREAD_PS before the clock's
# latest sink moves to a slower Vt, top down, as long as none of its sinks
# passes that latest arrival and no sink's slew passes CLOCK_BALANCE_SLEW_PS.
# Both corners count: the late branches are wire-heavy and shrink less from
# SS to FF, so a tree balanced at SS alone stays wider at FF. The flavours
# share one footprint, so the routing stays as it is, and no sink can arrive
# earlier than before: the insertion delay stays that of the latest sink.
source flow/scripts/net_procs.tcl

# Late arrival at SS and early arrival at FF, the session's two corners.
# The arrival property brings arrivals up to date only as far as the pin's
# level, which keeps a trial swap to the clock network. A sink below a chain
# that the trim plan shortens (clock_trim.tcl) counts as early as the plan
# makes it: ::balance_offsets holds its SS and FF offsets by pin name.
set ::balance_offsets [dict create]
set ::balance_removed {}
proc balance_arrivals {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  if {[dict exists $::balance_offsets $name]} {
    lassign [dict get $::balance_offsets $name] late_offset early_offset
    set late [expr {$late - $late_offset}]
    set early [expr {$early - $early_offset}]
  }
  return [list $late $early]
}

# Flop and SRAM clock pins below each tree cell, and the cells top down
proc balance_tree {root_net} {
  upvar sinks sinks order order
  set order {}
  set sinks [dict create]
  set parent [dict create]
  set queue [list [list $root_net ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net owner
    set queue [lrange $queue 1 end]
    # dummy loads of the tree builder drive nothing
    if {$net eq "NULL"} continue
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        lappend order $inst
        dict set sinks $inst {}
        dict set parent $inst $owner
        lappend queue [list [[clock_output $inst] getNet] $inst]
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      for {set above $owner} {$above ne ""} {set above [dict get $parent $above]} {
        dict lappend sinks $above $pin
      }
    }
  }
}

# Earliest and latest sink at each corner, and the worst slew
proc balance_span {pins} {
  set late_low 1e9
  set late_high -1e9
  set early_low 1e9
  set early_high -1e9
  set slew 0
  foreach pin $pins {
    lassign [balance_arrivals $pin] late early
    set late_low [expr {min($late_low, $late)}]
    set late_high [expr {max($late_high, $late)}]
    set early_low [expr {min($early_low, $early)}]
    set early_high [expr {max($early_high, $early)}]
    set slew [expr {max($slew, [get_property $pin slew_max] * 1.0)}]
  }
  return [list $late_low $late_high $early_low $early_high $slew]
}

proc clock_balance {root_net spread slew_limit} {
  sta::worst_slack_cmd max
  balance_tree $root_net
  # Every sink once, in the order of the walk; timer handles are never sorted,
  # since their text holds addresses
  set unique [dict create]
  dict for {inst pins} $sinks {
    foreach pin $pins { dict set unique [get_full_name $pin] $pin }
  }
  set all [dict values $unique]
  lassign [balance_span $all] late_low late_latest early_low early_latest
  set late_floor [expr {$late_latest - $spread}]
  set early_floor [expr {$early_latest - $spread}]
  puts [format "clock balance: %d cells, %d sinks from %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
    [llength $order] [llength $all] $late_low $late_latest $early_low $early_latest]

  set swaps 0
  foreach inst $order {
    set pins [dict get $sinks $inst]
    if {![llength $pins]} continue
    # chain buffers that the trim plan removes keep their cell
    if {[lsearch -exact $::balance_removed [$inst getName]] >= 0} continue
    lassign [balance_span $pins] late_low late_high early_low early_high slew
    if {$late_low >= $late_floor && $early_low >= $early_floor} continue
    set original [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $original -> stem flavour]} continue
    set kept $original
    set cell [get_cells [$inst getName]]
    foreach option [lrange {SL L R} [expr {[lsearch {SL L R} $flavour] + 1}] end] {
      replace_cell $cell [lindex [get_lib_cells ${stem}$option] 0]
      lassign [balance_span $pins] late_low late_high early_low early_high new_slew
      if {$late_high > $late_latest || $early_high > $early_latest || $new_slew > max($slew, $slew_limit)} break
      set kept ${stem}$option
      if {$late_low >= $late_floor && $early_low >= $early_floor} break
    }
    if {[get_property $cell ref_name] ne $kept} { replace_cell $cell [lindex [get_lib_cells $kept] 0] }
    if {$kept ne $original} { incr swaps }
  }

  lassign [balance_span $all] late_low late_high early_low early_high
  puts [format "clock balance: %d cells to a slower Vt, sinks from %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
    $swaps $late_low $late_high $early_low $early_high]
}
