# Dense workload power
# The sustained dense-slice run in functional mode. The macro figures are the
# access power estimates at full access, so the results are estimates.
[power]
mode = "func"
workload = "test=workload"
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0 }
