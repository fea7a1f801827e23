# Failing setup endpoints of a routed database under another func SDC, one
# corner a session: endpoint, start, slack, cell levels, wire share and the
# largest net delay of each worst path, for scripts/trial_table.py
suppress_message STA 1111
suppress_message STA 1212

foreach name {TRIAL_DB TRIAL_SDC CORNER MACRO_LIBS TRIAL_OUT} {
  if {![info exists ::env($name)]} {
    puts "trial_timing: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
define_corners [string tolower $corner]
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(TRIAL_DB)
set spef [file rootname $::env(TRIAL_DB)]_$corner.spef
if {![file exists $spef]} {
  puts "trial_timing: FAIL, no parasitics $spef"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

set out [open $::env(TRIAL_OUT) w]
puts $out "endpoint\tstartpoint\tslack_ps\tlevels\tdata_ps\twire_ps\tmax_net_ps\tmax_net"
set check [expr {$corner eq "FF" ? "min" : "max"}]
set paths [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $paths {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set levels 0
  set wire 0.0
  set max_net 0.0
  set max_net_name ""
  set previous_arrival ""
  set previous_output ""
  set first_arrival ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first_arrival eq ""} { set first_arrival $arrival }
    set direction [get_property $pin direction]
    if {$direction eq "input" && $previous_output ne ""} {
      set delay [expr {$arrival - $previous_arrival}]
      set wire [expr {$wire + $delay}]
      if {$delay > $max_net} {
        set max_net $delay
        set max_net_name [get_full_name [get_nets -of_objects $pin]]
      }
    }
    if {$direction eq "output"} {
      incr levels
      set previous_output $pin
    }
    set previous_arrival $arrival
  }
  set data [expr {[get_property [lindex $points end] arrival] - $first_arrival}]
  puts $out [format "%s\t%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%s" [get_full_name $end_pin] [get_full_name $start_pin] \
    [get_property $path slack] $levels $data $wire $max_net $max_net_name]
}
close $out
puts "trial_timing: [llength $paths] failing endpoints at $corner written to $::env(TRIAL_OUT)"
