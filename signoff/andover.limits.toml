# Andover-DES: the specification's limits for the chip level, flat with its pad ring
kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells; this ceiling allows for synthesis settings
cells = 64000

[limits]
# 2% per rail at 1.25 times full-load power is 1.6% at the full-load workload's power
ir_drop_pct = 1.6

# functional clocks
[[timing.clock]]
name = ["core_clk", "out0_clk", "out1_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["link_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# test clock, entering on the core clock pad
[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["out0_clk", "out1_clk"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]
optional = true

# link inputs, per forwarded edge of link_clk
[[timing.port]]
name = ["link0_*", "link1_*", "link2_*", "link3_*"]
modes = ["func", "bist"]
input_ns = [1.0, 4.0]
both_edges = true
against = "pin"

# outputs, against their forwarded clocks
[[timing.port]]
name = ["out0_*", "out1_*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.5]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["spi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
load_ff = 10000.0
against = "pin"

# tester timing in test modes: 20% of the test clock period each way
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
load_ff = 10000.0
against = "pin"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# throughput at full load: no bubble inside a packet, no line lost
[[goal]]
figure = "bench_out_bytes_per_cycle"
min = 1.0

[[goal]]
figure = "bench_lines_lost"
max = 0.0

# outline frozen with the RTL: the 2396.5 um square core that 52% utilization gives, inside the pad ring and seal
# ring, makes a 3100 um square die
[[goal]]
figure = "die_area_um2"
max = 9610000.0
