# Chain wiring shared by the scan stitch and the restitch after the clock tree
source flow/scripts/net_procs.tcl

# A chain must not end on the first stage of a synchronizer, whose output the
# scan port would then sample
proc unsafe_end {inst} {
  return [regexp {(\.meta|stage1_n)\$} [$inst getName]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Wires flops (odb instances, in shift order) from the net head to scan_out
proc stitch {chain flops head} {
  if {[unsafe_end [lindex $flops end]]} {
    set flops [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $flops end-1]]]
  }
  set previous $head
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # The chain ends on the buffer that synthesis put in front of scan_out, so the
  # port keeps its own net and its buffer; only the net at the buffer's input changes
  set out_net [port_net [format {scan_out[%d]} $chain]]
  set out_driver [driver_of $out_net]
  set out_buffer [expr {$out_driver eq "NULL" ? {} : [$out_driver getInst]}]
  if {$out_buffer eq {} || [$out_buffer findITerm A] eq "NULL"} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set chain_input [$out_buffer findITerm A]

  # A scan output gate in front of the buffer takes the chain's end on its
  # chain pin instead, the first of SCAN_GATE_PINS
  set gate_net [$chain_input getNet]
  set gate_driver [expr {$gate_net eq "NULL" ? "NULL" : [driver_of $gate_net]}]
  if {$gate_driver ne "NULL" && [[$gate_driver getInst] getName] eq "scan_out_gate_$chain"} {
    set chain_input [[$gate_driver getInst] findITerm [lindex $::env(SCAN_GATE_PINS) 0]]
  }
  $chain_input disconnect
  $chain_input connect $previous
}
