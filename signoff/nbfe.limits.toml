# Eleuthera-NBFE, the specification's limits for the block nbfe (revision A), speed grade 122.88 MHz
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; the ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on a ring-to-core crossing or an asynchronous input: one core period
max_delay_ns = 8.138

# clocks, functional mode: core at 122.88 MHz, four times the DFE sample rate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# external delays are the neighbours' logic and keep their 117.5 MHz times when the clock gets faster:
# the larger of the stated time and the stated share of 8.51 ns

# pass-through bus, 4.26 ns at each side
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0, 4.26]
output_ns = [0, 4.26]
driver = "sg13g2_buf_4"
load_ff = 20

# grants and subframe strobe
[[timing.port]]
name = ["grant_*", "sf_strobe"]
modes = ["func"]
input_ns = [0, 3.83]
output_ns = [0, 3.83]
driver = "sg13g2_buf_4"
load_ff = 20

# register ring, 40% of ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# DFE stream, demodulator stream and the rest
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0, 3.404]
output_ns = [0, 3.404]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained input rate: one sample pair per 3.8 cycles on every channel at once
[[goal]]
figure = "bench_sample_pairs_per_kcycle"
min = 263

# outline from RTL freeze: 48% starting utilization of the synthesized area, about 3:2 with the long side east-west
[[goal]]
figure = "die_area_um2"
min = 4410000
max = 4499000

# workload power at the typical corner: release 1.1.1's 66.51 mW at 8.51 ns scaled to 8.138 ns (69.55 mW), and 5% for synthesis at the shorter period
[[goal]]
figure = "power_mw"
max = 73.0
