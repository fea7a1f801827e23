# Test input for tests/repair_constraints.tcl: reset bounds in the form that
# OpenROAD's write_sdc gives them (continued lines, one port or a list), with
# the bounds from clocks and registers that carry no port
set_max_delay -ignore_clock_latency\
    -from [get_clocks {reg_clk}]\
    -to [get_pins {u_registers.u_request_sync.meta$_SDFF_PP0_/D}] 888.900
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 888.900
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {scan_rst_n}]\
           [get_ports {aux_rst_n}]] 888.900
set_max_delay -ignore_clock_latency\
    -from [get_ports {reg_rst_n test_rst_n}] 10000.000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [get_ports {late_out}] 888.900
set_max_delay 500.000\
    -from [get_ports {not_a_reset}]
set_false_path -hold\
    -from [list [get_ports {reg_rst_n}]\
           [get_ports {rst_n}]]
