# Chegutu-PWMC sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 40.0

[[timing.clock]]
name = "bclk"
modes = ["func"]
period_ns = 40.69

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 80.0

# TDM inputs, against bclk at the pads
[[timing.port]]
name = "tdm_fsync"
modes = ["func"]
input_ns = [2.0, 18.0]
against = "pin"

[[timing.port]]
name = "tdm_sd*"
modes = ["func"]
input_ns = [2.0, 18.0]
against = "pin"

# Register ring, against ring_clk at the pads
[[timing.port]]
name = "ring_sdi"
modes = ["func"]
input_ns = [0.0, 35.0]
against = "pin"

[[timing.port]]
name = "ring_sdo"
modes = ["func"]
output_ns = [0.0, 35.0]
against = "pin"

# PWM outputs: clock-to-out of 12 ns from the clk pad, into 10 pF
[[timing.port]]
name = "pwm_*"
modes = ["func"]
output_ns = [0.0, -4.858]
load_ff = 10000
against = "pin"

# Throughput, from the workload run, and fixed latency in every run that measures it
[[goal]]
figure = "bench_edges_per_carrier"
min = 32

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 1

# Outline fixed at RTL freeze: near-square core at 52% utilization
# (core 1,606.08 x 1,606.50 um, die 2,326.08 x 2,332.26 um)
[[goal]]
figure = "die_area_um2"
max = 5425100
