# Dapitan-PFE point feature encoder, ASAP7, flat hard macro: the derivative with the image banks in
# 128-word memories, a drop-in for pfe at 1.1 GHz
kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 standard cells

[limits]
ir_drop_pct = 1.36             # static drop per rail: no more of the 3% than pfe takes at 1.2 GHz, so the SoC keeps its 1.64%

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the grid

[power]
macro_mw.fakeram7_128x64 = 0.75 # each half of an image bank, 1.5 mW a bank
macro_mw.fakeram7_64x256 = 3.0 # weight memory

[timing]
max_delay_ns = 0.9             # longest bound on a crossing or an asynchronous input

# compute clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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

# pfe's outline, so that the derivative drops into its place: die 191.970 x 143.910 um
[[goal]]
figure = "die_area_um2"
min = 27626
max = 27627
