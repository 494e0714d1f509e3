# Implementation constraints with a port name that matches nothing

source constraints/flow.sdc
set_input_delay -clock clk 100 [get_ports geom_datum]
