# dcg_tile limits
# One phase of Narcissus-DCG, hardened once and placed 16 times in dcg.
# Port budgets of this partition follow the top's floorplan and stand in the project's own configuration.
kind = "block"
kit = "asap7"

# First estimated at 24,000 cells. TAPS = 5, the largest setting, synthesizes to about 15,000 (14,831 at the
# first synthesis), so the planned size is corrected to 15,000; this is twice that, as a ceiling.
cells = 30000

[limits]
# The 3% static drop of each rail is shared out: 0.5% inside the tile, 2.5% in the top's grid.
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 58% routed utilization at about 2:1 (89.4 x 45.9 um, 4,104.6 um2)
[[goal]]
figure = "die_area_um2"
max = 4180
