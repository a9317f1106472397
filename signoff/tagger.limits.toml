# Jet tagger top: limits of the specification
kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own; ceiling at twice the estimate
cells = 32000

[limits]
# 3% static drop per rail, shared as 1% in the tile and 2% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# static drop and power judged at the specification's corner
corner = "SS"
macro_mw.fakeram7_64x256 = 3.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west constituent stream, clustering block adjacent
[[timing.port]]
name = ["cin_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# east tag stream, trigger sorter across the channel
[[timing.port]]
name = ["tag_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 10.0

# north register port on cfg_clk
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift at 100 MHz
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# fixed latency, at most 280 cycles from the last constituent to the tag
[[goal]]
figure = "bench_max_latency"
max = 280

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency - bench_min_latency"
max = 0

# one jet every 50 cycles at 24 lanes, scaling inversely with the lanes:
# interval <= ceil(1200 / lanes)
[[goal]]
figure = "interval_lane_product"
value = "(bench_interval - 1) * bench_lanes"
max = 1199

# outline at RTL freeze: twice as wide as tall, two rows of eight tiles
# on the spine with the hub column, 789.48 x 394.74 um
[[goal]]
figure = "die_area_um2"
max = 311700
