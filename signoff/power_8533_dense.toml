# Dense workload power, LPDDR5X-8533 speed grade
# The sustained dense-slice run in functional mode at 1066.7 MHz. The macro
# figures are the 1.0 GHz access power estimates scaled by the clock ratio
# (1066.7 / 1000), since each access takes the same energy, so the results
# are estimates.
[power]
mode = "func"
workload = "test=workload"
macro_mw = { fakeram_256x128 = 3.2, fakeram_256x64 = 2.133 }
