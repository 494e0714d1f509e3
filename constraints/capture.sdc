# Scan capture mode constraints

source constraints/test_clock.sdc

# Test clock selected
set_case_analysis 1 [get_ports test_mode]

# scan_en stays free in both test modes, so that its 2 ns budget is timed on both edges to
# every scan enable, group clock gate, the shift phase counter and the SRAM enables. Both the
# scan and the functional inputs of every flop are then timed in this mode.

# The functional clocks are held low while test_clk runs the scan
set_case_analysis 0 [get_ports clk]
set_case_analysis 0 [get_ports cfg_clk]

source constraints/environment.sdc
source constraints/test_ports.sdc
