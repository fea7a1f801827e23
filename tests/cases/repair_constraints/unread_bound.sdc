# Test input for tests/repair_constraints.tcl: a reset bound whose -from names
# ports but gives no port name; reading it must stop the repair
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 888.900
set_max_delay -ignore_clock_latency\
    -from [get_ports {}] 888.900
