# Scan chains as the database wires them: from each scan_in port through SI
# pins to its scan_out port. Writes CHAIN_REPORT and fails on a chain that
# forks, stops short or mixes clocks.
foreach name {CHAIN_DB CHAIN_REPORT SCAN_CHAINS} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
source [file join [file dirname [info script]] scan_trace.tcl]
read_db $::env(CHAIN_DB)
set block [ord::get_db_block]

set report [open $::env(CHAIN_REPORT) w]
puts $report "# chain clock length inverting scan_in scan_out (traced from $::env(CHAIN_DB))"
set total 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  lassign [scan_trace_chain $block $index] clock flops
  puts $report "chain $index $clock [llength $flops] [expr {[llength $flops] % 2}] scan_in\[$index\] scan_out\[$index\]"
  foreach flop $flops { puts $report "  [$flop getName]" }
  incr total [llength $flops]
}
close $report

# an ECO's spare flip-flops stay off the chains, their inputs tied low
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} { incr spares }
}
set scan_flops [expr {[scan_flop_count $block] - $spares}]
if {$total != $scan_flops} { error "chains hold $total flops of $scan_flops" }
if {$spares} { puts "scan chains: $spares spare flip-flops left out" }
puts "scan chains traced: $total flops in $::env(SCAN_CHAINS) chains"
