create_clock -name clk -period 1111 [get_ports clk]
source [file join [file dirname [info script]] wire_inputs.sdc]
source [file join [file dirname [info script]] .. common.sdc]

# scan shift held off in functional mode
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# line port, straight from the top's pins
# timed 75 ps past the 500 ps budget: flat timing of the release layout, with the transitions of
# wire_inputs.sdc, read up to 71 ps less slack through a line pin than the partition alone, from the
# top's input buffer and wire over the south row and the 5% derate on the top's part of the clock,
# which a partition alone does not time
set line_inputs [get_ports {line_valid line_sop line_data*}]
set_input_delay {*}$outside -max 575 $line_inputs
set_input_delay {*}$outside -min 0 $line_inputs
set_output_delay {*}$outside -max 550 [get_ports line_ready]
set_output_delay {*}$outside -min -20 [get_ports line_ready]

# fabric port, straight to the top's pins
set fabric_outputs [get_ports {fab_valid fab_sop fab_data*}]
set_output_delay {*}$outside -max 550 $fabric_outputs
set_output_delay {*}$outside -min -20 $fabric_outputs

# grants, register bus and reset from registers in the strip
# the reset is timed 45 ps past the 350 ps budget: flat timing read 30.5 ps less slack through it
# than the partition alone with its transition of wire_inputs.sdc, and 15 ps is the repair margin
set strip_inputs [get_ports {gnt_* csr_valid csr_write csr_addr* csr_enable csr_resync_cycles* rst_n}]
set_input_delay {*}$outside -max 350 $strip_inputs
set_input_delay {*}$outside -min 20 $strip_inputs
set_input_delay {*}$outside -max 395 [get_ports rst_n]

# requests and read data to registers in the strip
set strip_outputs [get_ports {req_* csr_rdata*}]
set_output_delay {*}$outside -max 350 $strip_outputs
set_output_delay {*}$outside -min -45 $strip_outputs

# scan ports carry no functional path but keep a delay, so no endpoint is left unconstrained
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 550 $scan_inputs
set_input_delay {*}$outside -min -20 $scan_inputs
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
