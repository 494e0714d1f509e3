# Scan shift mode constraints

source constraints/test_clock.sdc

# Test clock selected, chains shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are held low while test_clk runs the scan
set_case_analysis 0 [get_ports clk]
set_case_analysis 0 [get_ports cfg_clk]

source constraints/environment.sdc
source constraints/test_ports.sdc
