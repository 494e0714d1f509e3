# Scan shift power, LPDDR5X-8533 speed grade
# Random data through every chain in shift mode, on the 200 MHz test clock,
# which is the same in both grades. The macros are idle in shift and carry
# the 0.1 mW estimate each, so the results are estimates.
[power]
mode = "shift"
workload = "test=shift"
macro_mw = { fakeram_256x128 = 0.1, fakeram_256x64 = 0.1 }

# Window: the 300 shift cycles of the bench's second test session (run_shift,
# test_session(300, ...)), and nothing of the functional slices around it,
# whose clk activity scales with the core period. The session is noted at
# 5617.7 ns at this grade's clk period; test_mode and scan_en rise at the next
# test_clk fall, 5621.2 ns (test_clk falls at 1.2 + 5k ns), and scan_en falls for
# the capture 302 test_clk cycles later. The window holds the first 300 of
# those cycles (75 edges for each of the four shift groups).
from_ns = 5621.2
to_ns = 7121.2
