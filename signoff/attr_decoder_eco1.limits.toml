# Point cloud attribute decoder, metal revision 1 on the release 1.2 base layers: limits from the specification
# The change is made in metal alone. Every limit is the base layout's, unchanged.
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
# 3% of the supply at 1.25 times the workload's power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "geom_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sizing parameter, printed by the bench as FIGURE lanes
[[goal]]
figure = "bench_lanes"
min = 6
max = 8

# Prediction rate: ceil(32 / lanes) cycles a point, against FIGURE point_cycles of the dense workload
[[goal]]
figure = "rate_margin_cycles"
value = "4 + min(1, max(0, 8 - bench_lanes)) + min(1, max(0, 7 - bench_lanes)) - bench_point_cycles"
min = 0

# Outline fixed at RTL freeze: 213.84 x 167.94 um die from 53% utilization
[[goal]]
figure = "die_area_um2"
max = 35913
