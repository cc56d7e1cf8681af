create_clock -name clk -period 10000 [get_ports clk]
source [file join [file dirname [info script]] .. common.sdc]

# scan shift in test mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, the tester's delays; the reset bypasses its synchronizer in test mode
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
