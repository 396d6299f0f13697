# msu_tile: the hard tile placed sixteen times in msu
kind = "block"
kit = "asap7"

# Twice the tile's own estimate of 19,800 cells
cells = 40000

# The tile's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

# Tile routes on M1 to M6, with its power pins on M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock in scan shift, 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Core clock in functional and at-speed capture modes, 1.11 GHz
[[timing.clock]]
name = "*"
modes = ["func", "capture"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

# Tile outline fixed at RTL freeze, 121.392 x 24.840 um, 72% utilization at placement
[[goal]]
figure = "die_area_um2"
max = 3015.4
