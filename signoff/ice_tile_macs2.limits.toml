# Eindhoven-ICE tile, full-rate derivative at MACS = 2: the specification's limits.
# The same frozen RTL built with ICE_MACS = 2. The tile's port budgets follow the
# implementation and stand in signoff/ice_tile_macs2.toml.

kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000 cells of one tile at MACS = 2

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

# Outline at 72% utilization: a ceiling 5% above the outline that the first MACS = 2
# tile gives at 72% (8,210 um2), until the derivative's own synthesis fixes it
[[goal]]
figure = "die_area_um2"
max = 8600
