kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the planned 18,000

[limits]
ir_drop_pct = 0.6              # the partition's share of 2% at 1.25 x peak (0.6 + 0.9 at 1.0 x peak)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5             # crossings and asynchronous inputs: one clk period

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.518              # 133 MHz
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 8

[[goal]]
figure = "bench_weight_refresh_cycles"
max = 256

[[goal]]
figure = "die_area_um2"
max = 1560000                  # RTL freeze outline at 52%: die 1,169.76 x 1,330.56 um
