# Scan output gates of the 1.25 GHz grade, after the scan swap
source flow/scripts/load.tcl
source flow/scripts/net_procs.tcl
read_db $flow_dir/3_1_1_scan.odb
set block [ord::get_db_block]

set gate_master [[ord::get_db] findMaster $::env(SCAN_GATE_CELL)]
if {$gate_master eq "NULL"} { error "no master $::env(SCAN_GATE_CELL)" }
lassign $::env(SCAN_GATE_PINS) chain_pin gate_pin output_pin
lassign $::env(PORT_BUFFER) buffer_cell buffer_input buffer_output

set gate_port [$block findBTerm $::env(SCAN_GATE_SIGNAL)]
if {$gate_port eq "NULL" || [$gate_port getNet] eq "NULL"} { error "no net on port $::env(SCAN_GATE_SIGNAL)" }
set gate_net [$gate_port getNet]

# Each scan_out gets an AND of the chain's end and test_mode in front of its
# output buffer, so the port keeps a buffer of its own. The stitch and the
# restitch after the clock tree find the gate behind that buffer by its name
# and move the gate's chain pin, not the buffer's input, to each new chain
# end. Until the chains are stitched, the chain pin keeps the RTL's tie-low.
set report [open $report_dir/3_1_scan_gates.txt w]
puts $report "# chain gate chain_net gate_net gated_net"
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on scan_out\[$chain\]" }
  set driver [driver_of [$port getNet]]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $buffer_cell} {
    error "scan_out\[$chain\] is not driven by a $buffer_cell"
  }
  set buffer_pin [[$driver getInst] findITerm $buffer_input]
  set end_net [$buffer_pin getNet]
  if {$end_net eq "NULL"} { error "the buffer of scan_out\[$chain\] has no input net" }

  set gated_net [odb::dbNet_create $block "scan_out_gated\[$chain\]"]
  $buffer_pin disconnect
  $buffer_pin connect $gated_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm $chain_pin] connect $end_net
  [$gate findITerm $gate_pin] connect $gate_net
  [$gate findITerm $output_pin] connect $gated_net
  puts $report [list $chain [$gate getName] [$end_net getName] [$gate_net getName] [$gated_net getName]]
}
close $report

global_connect
puts "scan gates: $::env(SCAN_CHAINS) $::env(SCAN_GATE_CELL) on the scan outputs, gated by $::env(SCAN_GATE_SIGNAL)"

write_db $flow_dir/3_1_scan.odb
