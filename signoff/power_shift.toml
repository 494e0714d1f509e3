# Scan shift power
# Random data through every chain in shift mode. The macros are idle in shift
# and carry the 0.1 mW estimate each, so the results are estimates.
[power]
mode = "shift"
workload = "test=shift"
macro_mw = { fakeram_256x128 = 0.1, fakeram_256x64 = 0.1 }
