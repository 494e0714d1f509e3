# LPDDR5X-8533 speed grade

# Core clock period, the memory's CK at 8533 MT/s
set core_period 937.5
