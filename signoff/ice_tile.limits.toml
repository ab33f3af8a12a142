# Eindhoven-ICE tile: the specification's limits for the hardened partition.
# The tile's port budgets follow the implementation and stand in signoff/ice_tile.toml.

kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000 cells of one tile

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional clock, 1,474.56 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

# Scan shift clock, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Outline at 72% utilization, frozen with the RTL: 100.44 x 67.5 um
[[goal]]
figure = "die_area_um2"
max = 6780
