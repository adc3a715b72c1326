kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the top's own planned 12,000

[limits]
ir_drop_pct = 0.9              # the top's share of 2% at 1.25 x peak (0.6 + 0.9 at 1.0 x peak)

[routing]
top_layer = "TopMetal2"        # TopMetal2 for the clock trunk only; signals stay on TopMetal1 and below
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5             # crossings and asynchronous inputs: one clk period

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on every clock
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.518              # 133 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 50.0               # 20 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "rx*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]          # spine input
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tx*"
modes = ["func", "bist"]
output_ns = [0.0, 3.4]         # spine output
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tlm_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]          # telemetry
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]        # APB: 50% of pclk
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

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
max = 8320000                  # RTL freeze outline: die 4,879.68 x 1,701.00 um, channels of at most 40 um
