kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000 top-level cells, as a ceiling

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.060]

# PORTS
# West and east stream, abutted neighbour core
[[timing.port]]
name = "stream_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# North fill port, distant NoC router
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# South result drain
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite control
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_vectors_per_cycle"
min = 0.95

# OUTLINE
# Fixed at RTL freeze: 283.500 x 213.570 um, aspect 1.327, from the tiles at
# 58% starting utilization, 10.26 um channels and the centre band.
[[goal]]
figure = "die_area_um2"
min = 60546.0
max = 60548.0
