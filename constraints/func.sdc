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

source constraints/scan_ports.sdc
