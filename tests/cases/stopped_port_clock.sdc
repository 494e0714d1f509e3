# Functional constraints with the register port clock held low

source constraints/grade_8533.sdc
source constraints/func.sdc

# The register port flops then have no clock
set_case_analysis 0 [get_ports cfg_clk]
