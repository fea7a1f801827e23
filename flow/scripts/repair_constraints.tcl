# Repair constraints once the tree stands
#
# Repair uses the func SDC with every clock, derate, uncertainty and port
# budget, but each port delay is given against the clock edge, shifted by the
# registers' mean clock arrival (SS for -max, FF for -min), in place of the
# reference pin that at_mean_arrival gives. With the reference pins in place
# every repair move timed the tree again and repair_timing ran for over 12
# minutes without finishing a pass. The reports read the real SDC afterwards.

# port_hold_ps makes each input's -min delay that much earlier: sign-off's
# one-corner FF session counts the inputs' hold from a reference register
# whose early arrival lies below the FF mean (run F6's routed database:
# 174.5 ps against a mean of 201.1 ps)
proc read_repair_constraints {{port_hold_ps 0}} {
  set ::clock_tree_built 0
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]

  set means {}
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    dict set means $clock -max [mean_clock_arrival $clock ss]
    dict set means $clock -min [mean_clock_arrival $clock ff]
    puts [format "repair constraints: %s mean arrival %.1f ps at SS, %.1f ps at FF" $clock \
      [dict get $means $clock -max] [dict get $means $clock -min]]
  }

  # The port delays as read, shifted: an input starts later by the mean
  # arrival, an output must arrive earlier by it. Each replaces the delay
  # read before, so -add_delay is dropped, which would keep the more
  # pessimistic of the two.
  set written [file join $::report_dir repair_constraints.sdc]
  write_sdc -no_timestamp -digits 3 $written
  set handle [open $written]
  set text [read $handle]
  close $handle

  # The resets' bound ignores clock latency, in sign-off the reference pin's
  # too, so their input delays stay on the clock edge. Shifted, they added
  # the mean arrival to each reset path (run F7's routed database after the
  # ECO with the clock balance: rst_n at -30.5 ps here, and the worst bounded
  # path at +177 ps in a sign-off session).
  set unshifted [latency_bound_ports $text]
  if {![llength $unshifted]} {
    error "repair constraints: no port read from the -ignore_clock_latency bounds in $written"
  }

  set shifted 0
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)$} $line -> direction delay rest]} continue
    set rest [without_ports $rest $unshifted]
    if {$rest eq ""} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock]} {
      error "repair constraints: no clock in '$line'"
    }
    if {[regexp {\-reference_pin} $rest]} {
      error "repair constraints: reference pin left in '$line'"
    }
    set sides [regexp -all -inline {\-max|\-min} [regsub -all {\[[^\]]*\]} $rest ""]]
    if {![llength $sides]} { set sides {-max -min} }
    foreach side $sides {
      set mean [dict get $means $clock $side]
      set value [expr {$direction eq "input" ? $delay + $mean : $delay - $mean}]
      if {$direction eq "input" && $side eq "-min"} { set value [expr {$value - $port_hold_ps}] }
      set words [regsub -all {(^|\s)-(max|min|add_delay)(?=\s|$)} $rest " "]
      uplevel #0 [list eval "set_${direction}_delay $value $side $words"]
      incr shifted
    }
  }
  if {$shifted == 0} { error "repair constraints: no port delay found in $written" }
  puts "repair constraints: $shifted port delays shifted by the mean clock arrival, [llength $unshifted] reset ports kept on the edge"

  # The test ports are left free, so the scan enable tree gets slew repair
  # and the shift paths get hold repair along with the functional ones
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Commands of written SDC text, each with its continuation lines joined
proc sdc_commands {text} {
  return [split [regsub -all {\\\n\s*} $text " "] \n]
}

# Port names of one get_ports or of a list of them, in an SDC object argument
proc sdc_port_names {argument} {
  set names {}
  foreach {match braced bare} [regexp -all -inline {\[get_ports\s+(?:\{([^\}]*)\}|([^\s\]\{]+))\]} $argument] {
    lappend names {*}[expr {$braced ne "" ? $braced : $bare}]
  }
  return $names
}

# Ports of the -ignore_clock_latency bounds that start at ports (the resets),
# in written SDC text. A list of several ports is split. A bound whose -from
# names ports but gives no port name stops the repair, since its ports would
# otherwise be shifted like the others.
proc latency_bound_ports {text} {
  set ports {}
  foreach command [sdc_commands $text] {
    if {![regexp {^\s*set_max_delay\s} $command] || ![regexp {\s-ignore_clock_latency(\s|$)} $command]} continue
    set start [string first " -from " $command]
    if {$start < 0} continue
    set from [string range $command [expr {$start + 7}] end]
    if {[regexp -indices {\s-(to|through|rise_to|fall_to)\s} $from range]} {
      set from [string range $from 0 [lindex $range 0]]
    }
    if {![string match {*get_ports*} $from]} continue
    set names [sdc_port_names $from]
    if {![llength $names]} { error "repair constraints: no port read from the bound '$command'" }
    lappend ports {*}$names
  }
  return $ports
}

# The rest of a set_input_delay or set_output_delay line without the given
# ports: "" when the line names only those ports, the line as it is when it
# names none, and its port list rewritten when it names some of them
proc without_ports {rest ports} {
  if {![regexp {\[get_ports\s+(?:\{([^\}]*)\}|([^\s\]\{]+))\]} $rest whole braced bare]} { return $rest }
  if {[llength [sdc_port_names $rest]] != [llength [expr {$braced ne "" ? $braced : $bare}]]} {
    error "repair constraints: more than one port list in '$rest'"
  }
  set kept {}
  foreach name [expr {$braced ne "" ? $braced : $bare}] {
    if {$name ni $ports} { lappend kept $name }
  }
  if {![llength $kept]} { return "" }
  if {[llength $kept] == [llength [expr {$braced ne "" ? $braced : $bare}]]} { return $rest }
  return [string map [list $whole "\[get_ports \{[join $kept]\}\]"] $rest]
}

# The real func SDC, port delays against the mean-arrival register
proc read_signoff_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
}

# Hold repair against sign-off's reference register when HOLD_AT_REFERENCE is
# set. The repair constraints give an input one -min delay, from the FF mean
# arrival, and the SS corner of the same session then times that input
# against a capture clock some 120 ps later: run F20b's ECO saw the grade's
# reference inputs at -67.9 ps of hold at SS where FF had +1.9 ps, and the hold
# cells it added cost their setup at SS. The reference pin gives each corner
# its own arrival. The test ports stay free, as in read_repair_constraints.
proc read_hold_constraints {} {
  if {!$::env(HOLD_AT_REFERENCE)} return
  read_signoff_constraints
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "hold repair: ports timed against the reference register of the func SDC"
}

