create_clock -name clk -period 10000 [get_ports clk]
source [file join [file dirname [info script]] wire_inputs.sdc]
source [file join [file dirname [info script]] .. common.sdc]

# scan chains shift in this mode
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, the top's shift budget plus its longest scan wire
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3250 $inputs
set_input_delay {*}$outside -min -20 $inputs

# line and strip inputs keep their functional minimum, since their top paths are the same in both modes
set_input_delay {*}$outside -min 0 [get_ports {line_valid line_sop line_data*}]
set_input_delay {*}$outside -min 20 [get_ports {gnt_* csr_valid csr_write csr_addr* csr_enable csr_resync_cycles* rst_n}]
set_output_delay {*}$outside -max 3250 [all_outputs]
set_output_delay {*}$outside -min -45 [all_outputs]
