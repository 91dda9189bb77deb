# Dapitan-PFE point feature encoder, ASAP7, flat hard macro: the 1.2 GHz grade of the same layout
kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 standard cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the grid

[power]
macro_mw.fakeram_256x64 = 1.64  # each image bank: 1.5 mW at 1.1 GHz scaled to 1.2 GHz
macro_mw.fakeram7_64x256 = 3.28 # weight memory: 3.0 mW at 1.1 GHz scaled to 1.2 GHz

[timing]
max_delay_ns = 0.833           # longest bound on a crossing or an asynchronous input: one compute period

# compute clock, 1.2 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# fabric clock, AHB-Lite only
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# point input, abutting front end
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# feature output, bridge across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite subordinate
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained throughput of the workload run at 32 lanes: 24 x ceil(64 / 32) cycles a point
[[goal]]
figure = "bench_cycles_per_point"
max = 48

# outline fixed at RTL freeze: die 191.970 x 143.910 um, a 4:3 rectangle at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 27626
max = 27627
