# Eleuthera-NBFE, the specification's limits for the block nbfe (revision A)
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
max_delay_ns = 8.51

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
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

# pass-through bus, half the period at each side
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

# grants and subframe strobe
[[timing.port]]
name = ["grant_*", "sf_strobe"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20

# DFE stream, demodulator stream and ring (ring ports count against ring_clk)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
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
