# Driver and loads of a database net, and a clock cell's output, shared by the
# clock tree, clock balance and scan stages

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# The clock output of a tree buffer or a clock gate
proc clock_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
}

# Takes a buffer out of its net: the loads of its output move to its input
# net, and the cell and its output net go
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [loads_of $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A copy of a clock driver (buffer or gate) named NAME on the same input net,
# and on the same nets at the pins listed in SHARED (a gate's ENA and SE),
# driving a new clock net NAME_net that takes the given load pins. The caller
# places the copy.
proc copy_driver {block source name loads {shared {}}} {
  set gate [string match ICG* [[$source getMaster] getName]]
  set input_pin [expr {$gate ? "CLK" : "A"}]
  set copy [odb::dbInst_create $block [$source getMaster] $name]
  foreach pin $shared { [$copy findITerm $pin] connect [[$source findITerm $pin] getNet] }
  [$copy findITerm $input_pin] connect [[$source findITerm $input_pin] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [clock_output $copy] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $copy
}

# A buffer of MASTER named NAME whose input goes on a signal net and whose
# output, a new net NAME_net, takes every load of that net. The caller places
# the buffer.
proc buffer_loads {block net master name} {
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType SIGNAL
  foreach iterm [loads_of $net] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Reads a list of "name old new" lines, one cell each, as the ECO writes it,
# and checks each cell against the database: it must exist and still have
# the master that the list names as old. Returns {inst new} pairs; the caller
# makes the swap that it needs.
proc read_cell_list {block file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set cells {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} { error "$file: not a 'name old new' line: $line" }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$file: no cell $name" }
    set master [[$inst getMaster] getName]
    if {$master ne $old} { error "$file: $name is $master, not $old" }
    lappend cells [list $inst $new]
  }
  return $cells
}
