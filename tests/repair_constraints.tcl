# Test of the SDC reading in flow/scripts/repair_constraints.tcl, in tclsh:
# the ports of the reset bounds (-ignore_clock_latency from ports), a list of
# several ports split, the error on a bound that reads no port, and the port
# delay lines with those ports taken out. Exits 1 on any failure.
source [file join [file dirname [info script]] .. flow scripts repair_constraints.tcl]
set cases [file join [file dirname [info script]] cases repair_constraints]

set failures 0
proc check {name got expected} {
  if {$got eq $expected} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: got '$got', expected '$expected'"
    incr ::failures
  }
}
proc read_case {name} {
  set handle [open [file join $::cases $name]]
  set text [read $handle]
  close $handle
  return $text
}

# Ports of the reset bounds: one port, a list of get_ports, one get_ports with
# two names; bounds from clocks, to ports, or without -ignore_clock_latency
# give none
check "reset bounds" [lsort [latency_bound_ports [read_case reset_bounds.sdc]]] \
  [lsort {rst_n scan_rst_n aux_rst_n reg_rst_n test_rst_n}]

# A bound that reads no port stops the repair
set failed [catch {latency_bound_ports [read_case unread_bound.sdc]} message]
check "bound without a port fails" $failed 1
check "bound without a port names it" [string match {*no port read from the bound*get_ports {}*} $message] 1

# No bound at all gives no port (read_repair_constraints then stops)
check "no bound" [latency_bound_ports "set_input_delay 10.000 -clock \[get_clocks {clk}\] \[get_ports {a}\]\n"] {}

# Port delay lines: a reset port alone is dropped, a list loses its reset
# ports, a line without them is kept as it is
set resets {rst_n reg_rst_n}
check "reset port alone" [without_ports {-clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]} $resets] {}
check "list with a reset port" [without_ports {-clock [get_clocks {clk}] [get_ports {rst_n pix[0] reg_rst_n}]} $resets] \
  {-clock [get_clocks {clk}] [get_ports {pix[0]}]}
check "no reset port" [without_ports {-clock [get_clocks {clk}] -max [get_ports {pix[1]}]} $resets] \
  {-clock [get_clocks {clk}] -max [get_ports {pix[1]}]}
check "bare port name" [without_ports {-clock [get_clocks {clk}] [get_ports rst_n]} $resets] {}
set failed [catch {without_ports {-clock [get_clocks {clk}] [list [get_ports {a}] [get_ports {rst_n}]]} $resets} message]
check "two port lists fail" $failed 1

if {$failures} {
  puts "repair constraints test: $failures failed"
  exit 1
}
puts "repair constraints test: all passed"
