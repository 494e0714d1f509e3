# LPDDR5X-8000 speed grade

# Core clock period, the memory's CK at 8000 MT/s
set core_period 1000
