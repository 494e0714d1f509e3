# Geometry, residual and color streams on clk

set core_clock [at_mean_arrival clk]
set geometry_inputs [get_ports {geom_valid geom_data[*]}]
set late_inputs [get_ports {res_valid res_data[*] out_ready}]
set stream_outputs [get_ports {geom_ready res_ready out_valid out_data[*]}]
set_input_delay {*}$core_clock -max 400 $geometry_inputs
set_input_delay {*}$core_clock -min 0 $geometry_inputs
set_input_delay {*}$core_clock -max 500 $late_inputs
set_input_delay {*}$core_clock -min 0 $late_inputs
set_output_delay {*}$core_clock -max 450 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# rst_n is asynchronous to clk and enters only the core reset synchronizer, so it is
# bounded to one core period with no hold check. The zero delay on clk only names
# its clock for the setup checks.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]
