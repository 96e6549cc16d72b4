kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 31,000 placed cells
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% at 1.25 times the workload's power is 1.6% at its own power, because a static solve is linear in current
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# SPI, irq and ping_sync bounds are 45 ns outside plus one clk period inside
[timing]
max_delay_ns = 53.333

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tdm_bclk"
modes = ["func", "bist"]
period_ns = 81.38
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_vclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# scan shift and capture at 20 MHz on each clock pad
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["tdm_fsync", "tdm_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 36.0]

[[timing.port]]
name = ["spi_*", "irq", "ping_sync"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_trst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# the tester drives and strobes every other pin with the scan pins' budget
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# board drivers and 10 pF loads on every pin
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# one baseband sample: every channel over all 384 taps
[[goal]]
figure = "bench_corr_cycles"
max = 2500

# preamble peak to the first steered sample into the equalizer
[[goal]]
figure = "bench_steer_cycles"
max = 2500

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# outline fixed at RTL freeze: 52% core utilization (cells and macros over the core less the keep-out),
# a 2,108 x 2,109 um core and a 2,822 um square die with pad ring and seal ring
[[goal]]
figure = "die_area_um2"
max = 7963684
