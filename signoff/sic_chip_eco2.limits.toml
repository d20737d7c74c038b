# Self-interference canceller chip limits, ECO 2 on release 2.0

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 32,000 cells
cells = 64000

[timing]
max_delay_ns = 9.765625

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.293]

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 39.0625
uncertainty_ns = [0.05, 1.172]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Scan shift on CLK
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Sample ports against SCLK at the pads
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [2.0, 18.0]
against = "pin"

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [2.0, 16.0]
against = "pin"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 21.0]
load_ff = 10000
against = "pin"

# SPI port against the SPI clock; no input hold is given, so none is assumed
[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 35.0]
against = "pin"

# Signals up to Metal5, supplies on the top metals
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

[limits]
ir_drop_pct = 3

# Throughput and latency from the workload run
[[goal]]
figure = "bench_tap_updates_per_sample"
min = 16384

[[goal]]
figure = "bench_latency_sclk"
max = 8

# Outline fixed at RTL freeze: core 2,721.60 um square for 52% utilization,
# die 3,447.36 um square
[[goal]]
figure = "die_area_um2"
min = 11884000
max = 11884600
