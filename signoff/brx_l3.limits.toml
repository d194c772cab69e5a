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

# canceller pass with three lanes, the planned size: the storm's longest, and the longest of every run
[[goal]]
figure = "bench_pass_cycles"
max = 600

[[goal]]
figure = "bench_max_pass_cycles"
max = 600

# 5.248 mm2 at exactly 53% of the placed cells and the macros, about 5.253 mm2 with the final layout's growth, so the ceiling admits about 52.85% and the outline script holds the 53 +/- 0.5 window
[[goal]]
figure = "die_area_um2"
max = 5270000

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

# power over the storm window: the three-lane receiver's budget, 10% below the 72.76 mW of its first layout on the same storm
[[goal]]
figure = "power_mw"
max = 65.4
