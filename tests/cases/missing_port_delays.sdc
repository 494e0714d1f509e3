# Implementation constraints without the stream port budgets

source constraints/core_clocks.sdc
source constraints/environment.sdc
source constraints/register_port.sdc
