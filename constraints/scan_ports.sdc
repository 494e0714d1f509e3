# Scan ports in functional operation

# Scan ports carry no data in functional operation, but stay timed on clk with
# the stream budgets.
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
