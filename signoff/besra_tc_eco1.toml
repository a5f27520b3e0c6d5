include = "signoff/besra_tc_eco1.limits.toml"
design = "build/eco1/design.json"
related_clocks = [["clk_core", "clk_fabric"]]

[files]
synth = "build/besra_tc_eco1/synth/synth.v"
def = "build/besra_tc_eco1/eco_3_final.def"
gds = "build/besra_tc_eco1/eco_3_final.gds"

[[mode]]
name = "func"
sdc = ["flow/besra_tc/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/besra_tc/scan_shift.sdc"]

# CLOCK, RESET AND TEST PINS
# These carry no port budget: clocks are timed by their trees, the resets by
# their synchronizers, and test_mode by case analysis. Their drivers are the
# same outside buffer as the data ports'.
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# PORT BUDGETS IN SCAN SHIFT
# The specification's budgets bind the mission mode; shift keeps them, and the
# scan ports get a fifth of the 5 ns shift period at each end.
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "stream_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fill_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "result_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "axi_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "besra_tile"
lef = "build/besra_tile/views/besra_tile.lef"
gds = "build/besra_tile/6_final.gds"
lib = { slow = "build/besra_tile/views/besra_tile_ss.lib", typical = "build/besra_tile/views/besra_tile_tt.lib", fast = "build/besra_tile/views/besra_tile_ff.lib" }


# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_rresp"]
reason = "every AXI4-Lite read answers OKAY; only writes can answer SLVERR"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
         "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
         "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[27]", "axi_wdata[28]",
         "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are word-aligned, so the byte offset of an address is not decoded, and the listed data bits are reserved in every register and stored nowhere"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and passes a two-flop synchronizer in its own clock domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after the floorplan and its chains stitched after global placement, with a segment of them behind each tile chain"

# ECO 1
# The ECO starts from release 1.3's final top as make rebuilds it
# (check-eco-start holds it to release 1.3's checksums).
[frozen]
start = "build/besra_tc/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = [
    "u_control.flags_seen$_DFF_P_",
    "u_control.result_inf$_DFF_P_",
    "u_control.result_nan$_DFF_P_",
    "u_regs.flags_clear[0]$_DFFE_PP_",
    "u_regs.flags_clear[1]$_DFFE_PP_",
    "u_regs.flags_toggle$_DFFE_PP_",
    "_28486_",
    "_28513_",
    "_28514_",
    "_28515_",
    "_28516_",
    "_30550_",
    "_30552_",
    "_30553_",
    "_30559_",
    "_30560_",
    "_30564_",
    "_30565_",
    "_30566_",
    "_30567_",
    "_30569_",
    "_30570_",
    "_30572_",
    "_30573_",
    "_30576_",
    "_30577_",
    "_30578_",
    "_30582_",
    "_30587_",
    "_30589_",
    "_30593_",
    "_30594_",
    "_30598_",
    "_30602_",
    "_30603_",
    "_30604_",
    "_30605_",
    "load_slew100250",
    "load_slew100251",
    "max_length101606",
    "max_length86165",
    "max_length87976"
]
reason = "the six flops that ECO 1 adds join the clock tree on existing leaves, and the cells that it removes are the dead logic of the changed registers' old cones and of the scan hops that the new flops split"

# GOALS OF THE ECO
# Derived from the synthesized patch before the ECO's first layout run (the
# specification, ECO 1): all 246 cells of the patch added, at least the 582
# nets that it touches rerouted, and no start cell moved. The repairs of the
# touched nets add cells beyond the patch's, and the router reroutes nets
# beside the touched ones; both are in the ECO's run record.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 246

[[goal]]
figure = "nets_rerouted"
min = 582

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"
