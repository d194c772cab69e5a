kind = "block"
kit = "ihp-sg13g2"
cells = 66000

# 2% at 1.25 times the workload's power is 1.6% at the power that the drop check uses
[limits]
ir_drop_pct = 1.6

# peak power is the collision storm, which the workload run brackets with these figures
[power]
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.333

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# sample input, west
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# live, descriptor, decision and replay streams, east
[[timing.port]]
name = ["live_*", "dsc_*", "dec_*", "rpl_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
load_ff = 30

# axi4-lite, north
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# jtag, north
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan and every other port during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# live latency, identical for every sample
[[goal]]
figure = "bench_live_latency_cycles"
max = 1536

[[goal]]
figure = "bench_live_latency_spread_cycles"
max = 0

# canceller pass with two lanes, the size that the cell count sets
[[goal]]
figure = "bench_pass_cycles"
max = 1150

# outline at 53% utilization and 1.6:1, from the re-frozen design's 1.140 mm2 of placed cells and 1.450 mm2 of macros:
# 4.985 mm2 at exactly 53%, so the ceiling admits 52.85% and the outline script holds the 53 +/- 0.5 window
[[goal]]
figure = "die_area_um2"
max = 5000000

# the collision storm holds the peak through the window: passes back to back (only the two-cycle gaps between passes idle a lane), eight acquisitions and a burst on every channel in every frame
[[goal]]
figure = "bench_storm_lane_busy_pct"
min = 99.0

[[goal]]
figure = "bench_storm_min_acquisitions"
min = 8

[[goal]]
figure = "bench_storm_min_channels"
min = 32
