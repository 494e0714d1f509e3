# Implementation constraints, all modes at once

# The layout is built for the faster speed grade, and the 8000 grade signs off the same layout
source constraints/grade_8533.sdc
source constraints/core_clocks.sdc
source constraints/test_clock.sdc

# test_mode selects either the functional clocks or test_clk at every clock mux, never both,
# so the two sets are exclusive behind the muxes. test_mode and scan_en stay free here so
# that placement and repair see the shift and capture paths as well.
set_clock_groups -logically_exclusive -group {clk cfg_clk} -group {test_clk}

# With test_mode free, the timer takes each root mux for a clock gate and checks its select
# against the test clock. test_mode is a static mode pin that never changes while a clock runs,
# so that check is turned off. The mode constraints hold test_mode by case analysis instead.
set_disable_inferred_clock_gating [get_cells {u_clock_ctrl.u_core_mux.u_mux u_clock_ctrl.u_cfg_mux.u_mux}]

source constraints/environment.sdc
source constraints/stream_ports.sdc
source constraints/register_port.sdc

# The functional budgets of the scan ports are read here too, so that hold repair
# on the chain heads and tails keeps their functional setup. With only the test
# budgets it padded scan_in paths past the 437.5 ps that func mode leaves them.
source constraints/scan_ports.sdc
source constraints/test_ports.sdc
