# Register port on cfg_clk

set port_clock [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set_input_delay {*}$port_clock -max 4000 $register_inputs
set_input_delay {*}$port_clock -min 0 $register_inputs
set_output_delay {*}$port_clock -max 4000 $register_outputs
set_output_delay {*}$port_clock -min 0 $register_outputs

# The request level crosses into the core through a synchronizer, so the path is
# bounded to one core period to keep its latency known, and hold does not apply.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The acknowledge level and the read data return through a synchronizer on cfg_clk,
# bounded and without hold for the same reason.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# cfg_rst_n is asynchronous. It enters the register port's reset synchronizer and also holds the
# request level low on its way to the core, so both paths are bounded to one core period, the
# request level's own bound, with no hold check. The zero delay on cfg_clk only names its clock.
set_input_delay {*}$port_clock 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports cfg_rst_n] -to [get_clocks {clk cfg_clk}]
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_clocks {clk cfg_clk}]
