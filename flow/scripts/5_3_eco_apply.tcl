# Timing ECO on the routed database, second half: the swaps that 5_3_eco.tcl
# found, made on the routed database with the routing left as it is
source flow/scripts/load.tcl
source flow/scripts/net_procs.tcl
read_db $flow_dir/5_2_detail_route.odb
set block [ord::get_db_block]

set count 0
foreach cell [read_cell_list $block $flow_dir/5_3_eco_swaps.txt] {
  lassign $cell inst new
  set from [$inst getMaster]
  set to [[ord::get_db] findMaster $new]
  if {$to eq "NULL"} { error "no master $new" }
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    error "[$inst getName]: [$from getName] and $new differ in footprint"
  }
  $inst swapMaster $to
  incr count
}

puts "ECO: $count cells swapped to another Vt"

write_db $flow_dir/5_3_eco_setup.odb

# Hold: Vt swaps in four passes, each in a session of its own, slew checked
# again after them, then delay cells for what is left, with the nets that
# they touch routed again. The last step checks that every signal net has its
# wires.
foreach pass {1 2 3 4} {
  set ::env(ECO_HOLD_PASS) $pass
  exec openroad -no_init -exit -threads $::env(THREADS) flow/scripts/5_3_eco_hold.tcl >@ stdout 2>@ stderr
}
exec openroad -no_init -exit -threads $::env(THREADS) flow/scripts/5_3_eco_slew.tcl >@ stdout 2>@ stderr

# Clock-pin slew at TT: the tree buffers over the bound, for 5_3_eco_buffers.tcl
# to size. The clock nets still have the wires that 5_3_eco.spef was extracted from.
proc clock_slew {db spef list report} {
  set ::env(CLOCK_SLEW_DB) $db
  set ::env(CLOCK_SLEW_SPEF) $spef
  set ::env(CLOCK_SLEW_LIST) $list
  set ::env(CLOCK_SLEW_SPLITS) [expr {$list eq "" ? "" : "$::flow_dir/5_3_eco_clock_splits.txt"}]
  set ::env(CLOCK_SLEW_REPORT) $report
  exec openroad -no_init -exit -threads $::env(THREADS) flow/scripts/5_3_eco_clock_slew.tcl >@ stdout 2>@ stderr
}
clock_slew $flow_dir/5_3_eco.odb $flow_dir/5_3_eco.spef $flow_dir/5_3_eco_clock_sizes.txt \
  $report_dir/5_3_eco_clock_slew_before.txt
exec openroad -no_init -exit -threads $::env(THREADS) flow/scripts/5_3_eco_buffers.tcl >@ stdout 2>@ stderr

# The detailed route runs again while it stops on pins without an access
# point, with those pins' nets added to the ones that lose their wires
set list $flow_dir/5_3_eco_no_access.txt
file delete -force $list
# With ROUTE_LOCK set, the route takes that lock file first, so that make
# signoff never runs this route (about 16 GB for the grade) beside a sign-off.
set route_command [list openroad -no_init -exit -threads $::env(THREADS) flow/scripts/5_3_eco_route.tcl]
if {[info exists ::env(ROUTE_LOCK)] && $::env(ROUTE_LOCK) ne ""} {
  set route_command [linsert $route_command 0 flock $::env(ROUTE_LOCK)]
}
for {set attempt 1} {1} {incr attempt} {
  set log $::env(LOG_DIR)/5_3_eco_route_$attempt.log
  set failed [catch {
    exec {*}$route_command >& $log
  }]
  set handle [open $log]
  set text [read $handle]
  close $handle
  puts -nonewline $text
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins] || $attempt == 5} { error "ECO route failed, see $log" }
  set handle [open $list a]
  foreach {line name} $pins { puts $handle $name }
  close $handle
}
exec openroad -no_init -exit -threads $::env(THREADS) flow/scripts/5_3_eco_report.tcl >@ stdout 2>@ stderr
clock_slew $flow_dir/5_3_eco.odb $flow_dir/5_3_eco_final.spef "" $report_dir/5_3_eco_clock_slew_after.txt
