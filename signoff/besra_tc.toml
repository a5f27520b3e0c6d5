include = "signoff/besra_tc.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_fabric"]]

[files]
synth = "build/besra_tc/synth/synth.v"

[[mode]]
name = "func"
sdc = ["flow/besra_tc/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/besra_tc/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "besra_tile"
lef = "build/besra_tile/views/besra_tile.lef"
lib = { slow = "build/besra_tile/views/besra_tile_ss.lib", typical = "build/besra_tile/views/besra_tile_tt.lib", fast = "build/besra_tile/views/besra_tile_ff.lib" }


[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and passes a two-flop synchronizer in its own clock domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after the floorplan and its eight chains stitched after global placement; the tiles' chains pass through"
