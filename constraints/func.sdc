# Functional mode constraints

source constraints/core_clocks.sdc

# Test controls held off in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# test_clk is held low in functional operation
set_case_analysis 0 [get_ports test_clk]

source constraints/environment.sdc
source constraints/stream_ports.sdc
source constraints/register_port.sdc

# Scan ports carry no data in functional operation, but stay timed on clk with
# the stream budgets.
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
