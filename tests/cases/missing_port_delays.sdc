# Implementation constraints without the stream port budgets

source constraints/grade_8533.sdc
source constraints/core_clocks.sdc
source constraints/environment.sdc
source constraints/register_port.sdc
