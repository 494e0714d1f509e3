# Every port on test_clk in scan shift and capture, the clock sources aside

set test_clock [at_mean_arrival test_clk]
set test_inputs [get_ports {rst_n geom_valid geom_data[*] res_valid res_data[*] out_ready cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] test_mode scan_en scan_in[*]}]
set_input_delay {*}$test_clock -max 2000 -add_delay $test_inputs
set_input_delay {*}$test_clock -min 0 -add_delay $test_inputs
set_output_delay {*}$test_clock -max 2000 -add_delay [all_outputs]
set_output_delay {*}$test_clock -min 0 -add_delay [all_outputs]
