# Core and register port clocks

# A speed grade file sets the core period before this file is read
if {![info exists core_period]} {
  error "core_period is not set: read constraints/grade_8000.sdc or constraints/grade_8533.sdc first"
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
