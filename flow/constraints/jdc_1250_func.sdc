# Functional mode of the 1.25 GHz grade of jdc (ps, fF)
set core_period 800.0
set register_period 10000.0
set scan_value 0
set scan_input_budget 300.0
set scan_output_budget 300.0

source [file join [file dirname [info script]] jdc_common.sdc]
