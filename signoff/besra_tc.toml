include = "signoff/besra_tc.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_fabric"]]

[files]
synth = "build/besra_tc/synth/synth.v"
def = "build/besra_tc/8_final.def"
gds = "build/besra_tc/8_final.gds"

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

# BENCHES
# The restart bench sends the vectors of a job ahead of its START: after
# power-up, after core resets that cut a slice at each vector and after a job
# that ended. It counts for coverage and mutants beside the locked bench.
[[extra_bench]]
top = "besra_restart_tb"
files = ["tb/besra_restart_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# FAULTS
# The RTL fault of tests/mutants/start_inverted, planted in a copy of the
# project: the vector sequence runs without a job, and the restart bench must
# see entries leave the ingress FIFO ahead of START.
[[fault]]
name = "start_inverted"
patch = "tests/mutants/start_inverted/patch"
command = "make restart-test"
says = "entries left the ingress FIFO with no job running"
