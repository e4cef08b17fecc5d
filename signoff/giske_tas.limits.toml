# Giske-TAS sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 instances, with a ceiling of 1.5 times this setting
cells = 100000

[limits]
ir_drop_pct = 2.5

[timing]
# Longest bound on a crossing between HCLK and clk: one clk period
max_delay_ns = 1.111

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "HCLK"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "HCLK"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Book deltas from the adjacent decoder, and the complex's reset
[[timing.port]]
name = ["delta_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]

# Implied updates to the trigger block
[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite on HCLK
[[timing.port]]
name = ["H*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# Scan ports, as a share of the clock that times them
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 3.0 }

# One update accepted every two cycles, sustained
[[goal]]
figure = "bench_update_interval_cycles"
max = 2.0

# All 16 months rebuilt after a reference-estimate change
[[goal]]
figure = "bench_rebuild_cycles"
max = 96

# An update reaches the implied output without contention
[[goal]]
figure = "bench_update_latency_cycles"
max = 22

# Outline fixed at RTL freeze from the starting utilization of 52%
[[goal]]
figure = "die_area_um2"
min = 57831
max = 57832
