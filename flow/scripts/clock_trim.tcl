# Delay chains trimmed on the routed tree
#
# The tree stage puts a chain of delay buffers (clkdelay_*) ahead of each
# early branch, sized on placement estimates. After routing, a chained
# branch can come out later than the latest branch without a chain: in run
# R18 the chained branch of a ring pair's gate reached 353.9 ps at SS on
# extracted parasitics (bar 350) where the tree stage had planned it under
# 337.2 ps, and three more chained branches passed 344 ps. Vt swaps can only
# slow a branch, so such a branch loses buffers from the end of its chain,
# the fewest that bring its latest sink to CLOCK_TRIM_TARGET_PS or under.
# The plan is found here on the extracted tree and the buffers go in
# 5_3_eco_buffers.tcl, whose incremental route takes the nets that change;
# the clock balance in between counts the trimmed branches' sinks as early
# as the plan makes them.

# Chain buffers from a root-net load down to the first cell that is not one
proc trim_chain {first} {
  set chain {}
  set inst $first
  while {[string match clkdelay_* [$inst getName]]} {
    lappend chain $inst
    set loads [loads_of [[$inst findITerm Y] getNet]]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
  }
  return $chain
}

# The input pin of the cell that a chain buffer drives, as the timer names it
proc trim_next_pin {buffer} {
  set loads [loads_of [[$buffer findITerm Y] getNet]]
  if {[llength $loads] != 1} { error "chain buffer [$buffer getName] drives [llength $loads] pins" }
  set iterm [lindex $loads 0]
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Finds the plan. Returns a dict of pin name -> {SS offset, FF offset} for
# every sink below a trimmed chain and the list of buffers to remove, writes
# that list to the list file, one name a line, and prints one line a trimmed
# branch. Needs the timer at SS and FF with the extracted parasitics;
# balance_tree and balance_arrivals come from clock_balance.tcl.
proc clock_trim_plan {root_net target list} {
  sta::worst_slack_cmd max
  set offsets [dict create]
  set removed {}
  set trimmed 0
  # Sinks below every tree cell, as the clock balance walks the tree
  balance_tree $root_net
  set tree_sinks $sinks
  foreach iterm [loads_of $root_net] {
    set chain [trim_chain [$iterm getInst]]
    if {![llength $chain]} continue
    set sinks [dict get $tree_sinks [lindex $chain 0]]
    if {![llength $sinks]} continue
    set latest -1e9
    foreach pin $sinks {
      set latest [expr {max($latest, [lindex [balance_arrivals $pin] 0])}]
    }
    if {$latest <= $target} continue
    # Buffers go from the end of the chain, each taking away the delay from
    # its input to the input of the cell that it drives
    set saved_ss 0.0
    set saved_ff 0.0
    set names {}
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0 && $latest - $saved_ss > $target} {incr index -1} {
      set buffer [lindex $chain $index]
      set input [get_pins "[$buffer getName]/A"]
      set next [trim_next_pin $buffer]
      lassign [balance_arrivals $input] input_ss input_ff
      lassign [balance_arrivals $next] next_ss next_ff
      set saved_ss [expr {$saved_ss + $next_ss - $input_ss}]
      set saved_ff [expr {$saved_ff + $next_ff - $input_ff}]
      lappend names [$buffer getName]
    }
    foreach pin $sinks { dict set offsets [get_full_name $pin] [list $saved_ss $saved_ff] }
    lappend removed {*}$names
    incr trimmed
    puts [format "clock trim: %s, latest sink %.1f ps at SS, %d of %d chain buffers off, %.1f ps earlier at SS, %.1f at FF" \
      [[lindex $chain 0] getName] $latest [llength $names] [llength $chain] $saved_ss $saved_ff]
  }
  set handle [open $list w]
  foreach name $removed { puts $handle $name }
  close $handle
  puts "clock trim: $trimmed branches over $target ps at SS, [llength $removed] delay buffers to remove"
  return [list $offsets $removed]
}

# Takes the listed chain buffers out of the database: each one's loads move
# to its input net, and the cell and its output net go
proc clock_trim_apply {block list} {
  set handle [open $list]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set count 0
  foreach name $names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match clkdelay_* $name]} { error "no chain buffer $name" }
    bypass_buffer $inst
    incr count
  }
  return $count
}
