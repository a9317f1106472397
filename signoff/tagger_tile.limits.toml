# Tile of the jet tagger: limits of the specification
kind = "block"
kit = "asap7"

# planned 26,000 cells at 24 lanes; ceiling at twice the estimate
# (46,544 at the trial synthesis: the specification's corrected estimate)
cells = 52000

[limits]
# 3% static drop per rail, shared as 1% in the tile and 2% at the top
ir_drop_pct = 1.0

[power]
# static drop and power judged at the specification's corner
corner = "SS"

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: twice as tall as wide at 58% starting
# utilization of the frozen netlist, 81.432 x 162.864 um
[[goal]]
figure = "die_area_um2"
max = 13300
