# Slew repair by Vt swap on the routed database. Routing can leave a weak
# driver on a longer wire than placement estimated (run F3b: an AO21x1 at
# 323 ps on a 42 um net). The LVT or RVT driver of a net with a pin over
# bound_ps at SS moves to SLVT, whose drive is stronger in the same footprint,
# so the routing stays as it is. With deferred 1 the swaps are made after
# every net is read, for a session without an incremental global route, where
# the timer must be asked nothing after a swap through the database; with 0
# each is made as it is found, and later nets are read with it in.
# Returns the number of nets over the bound, the names of the drivers moved and
# the names of the nets over the bound whose driver has no faster flavour
# (already SLVT, or no SLVT master).
source flow/scripts/net_procs.tcl
proc slew_swap {block bound_ps deferred} {
  set slow_nets 0
  set swapped {}
  set moves {}
  set left {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [driver_of $net]
    if {$driver ne "NULL"} { set driver [$driver getInst] }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$driver eq "NULL" || $worst <= $bound_ps} continue
    incr slow_nets
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      lappend left [$net getName]
      continue
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL"} {
      lappend left [$net getName]
      continue
    }
    if {$deferred} {
      lappend moves $driver $faster
    } else {
      $driver swapMaster $faster
    }
    lappend swapped [$driver getName]
  }
  foreach {driver faster} $moves { $driver swapMaster $faster }
  return [list $slow_nets $swapped $left]
}
