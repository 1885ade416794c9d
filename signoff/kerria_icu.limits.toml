# Kerria-ICU sign-off limits, base revision (1.02 GHz)
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0

# Clocks: functional mode first, then scan shift on every clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.980
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 1.960
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.980
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port drive and load, every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Port budgets, as shares of the capturing or launching clock's period
[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_frames_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline fixed at RTL freeze: 145.260 x 203.364 um (height 1.4 x width), never grown
[[goal]]
figure = "die_area_um2"
max = 29540.7
