include = "signoff/besra_tile.limits.toml"
design = "designs/besra_tile.json"

[files]
synth = "build/besra_tile/synth/synth.v"

[[mode]]
name = "func"
sdc = ["flow/besra_tile/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/besra_tile/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched by location after global placement"

# The tile's bench is the top's, whose banks need the kit's memory model.
[[macro]]
name = "fakeram_256x64"
