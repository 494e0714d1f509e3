# Scan shift power, LPDDR5X-8533 speed grade
# Random data through every chain in shift mode, on the 200 MHz test clock,
# which is the same in both grades. The macros are idle in shift and carry
# the 0.1 mW estimate each, so the results are estimates.
[power]
mode = "shift"
workload = "test=shift"
macro_mw = { fakeram_256x128 = 0.1, fakeram_256x64 = 0.1 }
