include = "signoff/besra_tile.limits.toml"
design = "designs/besra_tile.json"

[files]
synth = "build/besra_tile/synth/synth.v"
def = "build/besra_tile/6_final.def"
gds = "build/besra_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/besra_tile/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/besra_tile/scan_shift.sdc"]

# PORT BUDGETS
# The tile's budgets are the project's: the top registers vec_, load_, hold and
# rst_n at the centre of the band and reaches the farthest tile in about 350 ps.
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# BAND INPUTS
# Their minimum input delays are the earliest arrivals that the top's routed
# timing gives at FF, less 8 ps (flow/besra_tile/ports.sdc); the maxima are
# those of every port.
[[timing.port]]
name = "rst_n"
input_ns = [0.024, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "vec_*"
input_ns = [0.021, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "load_*"
input_ns = [0.006, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "hold"
input_ns = [0.103, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched by location after global placement"

# The tile's bench is the top's, whose banks need the kit's memory model.
[[macro]]
name = "fakeram_256x64"
