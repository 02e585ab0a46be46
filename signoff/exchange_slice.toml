include = "signoff/exchange_slice.limits.toml"
design = "designs/exchange_slice.json"

# the four shift phases are quarter-period steps of one tester clock
related_clocks = [["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]]

[vars]
build = "build/flow/exchange_slice"   # -D build=FOLDER judges another copy of the flow's outputs

[files]
synth = "$build/synth/netlist.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exchange_slice_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/exchange_slice_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exchange_slice_shift.sdc"]

# port budgets in func and capture, as shares of the port's clock

[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "capture"]
input_pct = [3, 50]              # the minimum is the upstream ring register's clock to output

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "capture"]
output_pct = [-3, 55]            # 5% left for the channel and the skew between slices

[[timing.port]]
name = ["tile_*"]
modes = ["func", "capture"]
input_pct = [0, 55]              # 15% left for the top's port buffer, wire and clock offset
output_pct = [0, 55]

[[timing.port]]
name = ["exchange_en", "xrst_n"]
modes = ["func", "capture"]
input_pct = [3, 80]              # registered beside the pin, driven from a top register

[[timing.port]]
name = ["apb_*", "slice_id*"]
modes = ["func", "capture"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["presetn"]
modes = ["func", "capture"]
input_pct = [0, 80]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_pct = [3, 50]
output_pct = [-3, 50]            # the constraints give the xclk chain ends 60%, so that the top keeps 10%

# in shift the same times face the phases

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.02727, 0.4545]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [-0.02727, 0.49995]

[[timing.port]]
name = ["tile_*"]
modes = ["shift"]
input_ns = [0.0, 0.49995]
output_ns = [0.0, 0.49995]

[[timing.port]]
name = ["exchange_en", "xrst_n"]
modes = ["shift"]
input_ns = [0.02727, 0.7272]

[[timing.port]]
name = ["apb_*", "slice_id*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["presetn"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.02727, 1.25]       # half the distance between two phases
output_ns = [-0.02727, 1.25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# logic

[[allow]]
what = "constant_output"
names = ["apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[16]", "apb_prdata[17]",
         "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]",
         "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]",
         "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]",
         "apb_prdata[30]", "apb_prdata[31]"]
reason = "read data bits that no register of a slice drives read zero, and the zero bits of the tile count field"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[8]", "apb_pwdata[9]",
         "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
         "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
         "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "a slice decodes word addresses, accepts a transfer in its setup phase and has registers of at most eight bits"

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.lane_enable_register*", "u_apb.clear_request*"]
reason = "lane enables and clear requests pass from pclk to xclk through a two-stage synchronizer each"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.error_sticky*", "u_apb.acknowledge*"]
reason = "sticky valid errors and clear acknowledges pass from xclk to pclk through a two-stage synchronizer each"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after placement, and the RTL ties scan_out low"

# the slice at its own ports: ring holding, lane enables, resets and shift phases
[[extra_bench]]
top = "exchange_slice_tb"
files = ["model/exchange_model_pkg.sv", "tb/exchange_slice_tb.sv"]
plusargs = ["+test=traffic", "+test=lanes", "+test=resets", "+test=shift", "+test=random +seed=1", "+test=random +seed=2"]
