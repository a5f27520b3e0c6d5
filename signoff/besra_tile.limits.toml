kind = "block"
kit = "asap7"
cells = 54000                  # twice the planned 27,000 cells, as a ceiling

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# Fixed at RTL freeze: 60.588 x 70.470 um, the starting utilization of 58%.
[[goal]]
figure = "die_area_um2"
min = 4269.0
max = 4270.0
