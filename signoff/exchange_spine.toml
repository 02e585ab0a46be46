include = "signoff/exchange_spine.limits.toml"
design = "designs/exchange_spine.json"

[vars]
build = "build/flow/exchange_spine"         # -D build=FOLDER judges another copy of the flow's outputs
slice_build = "build/flow/exchange_slice"   # -D slice_build=FOLDER times the top against other slice views

[files]
synth = "$build/synth/netlist.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exchange_spine_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/exchange_spine_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exchange_spine_shift.sdc"]

# ports timed against the test clocks

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 1.25]           # the tester changes it on the falling edge of tclk

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_pct = [0, 50]             # against the chain's functional clock

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.25]           # against shift_clk_out, half the distance between two phases
output_ns = [0.0, 1.25]

# in shift the functional budgets face the phases

[[timing.port]]
name = ["tile_*", "exchange_en"]
modes = ["shift"]
input_ns = [0.0, 0.3636]
output_ns = [0.0, 0.3636]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# logic

[[allow]]
what = "constant_output"
names = ["apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "read data bits that no slice register defines read zero, and so do the zero bits of the tile count field"

# crossings

[[crossing]]
scheme = "reset"
from = ["xrst_n", "presetn"]
modes = ["func"]
reason = "asynchronous at the spine's ports, each synchronized once by a reset synchronizer and registered before it fans out"

[[crossing]]
scheme = "reset"
from = ["xrst_n", "presetn"]
modes = ["capture"]
reason = "in capture the same synchronizers run on the capture pulses and on pclk, and in shift the tester holds both resets inactive"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the turn banks' flops are swapped for scan flops after the floorplan and stitched after placement, and the RTL ties their scan outputs low"

[[macro]]
name = "exchange_slice"
lef = "$slice_build/abstract/exchange_slice.lef"
gds = "$slice_build/final.gds"
lib = { slow = "$slice_build/abstract/exchange_slice_ss.lib", typical = "$slice_build/abstract/exchange_slice_tt.lib", fast = "$slice_build/abstract/exchange_slice_ff.lib" }

# the crossings of each bump's own M8 and M9 straps under its 16 um pad, on the
# alternating VDD and VSS bumps of the top floorplan, 50 um apart, copied from the
# 2_floorplan.bumps.toml that the floorplan writes
[power]
sources.VDD = [
  ["M9", 11.940, 27.540], ["M9", 11.940, 32.740], ["M9", 11.940, 37.940],
  ["M9", 17.140, 27.540], ["M9", 17.140, 32.740], ["M9", 17.140, 37.940],
  ["M9", 22.340, 27.540], ["M9", 22.340, 32.740], ["M9", 22.340, 37.940],
  ["M9", 11.940, 126.340], ["M9", 11.940, 131.540], ["M9", 11.940, 136.740],
  ["M9", 17.140, 126.340], ["M9", 17.140, 131.540], ["M9", 17.140, 136.740],
  ["M9", 22.340, 126.340], ["M9", 22.340, 131.540], ["M9", 22.340, 136.740],
  ["M9", 11.940, 230.340], ["M9", 11.940, 235.540], ["M9", 17.140, 230.340],
  ["M9", 17.140, 235.540], ["M9", 22.340, 230.340], ["M9", 22.340, 235.540],
  ["M9", 11.940, 329.140], ["M9", 11.940, 334.340], ["M9", 11.940, 339.540],
  ["M9", 17.140, 329.140], ["M9", 17.140, 334.340], ["M9", 17.140, 339.540],
  ["M9", 22.340, 329.140], ["M9", 22.340, 334.340], ["M9", 22.340, 339.540],
  ["M9", 63.940, 79.540], ["M9", 63.940, 84.740], ["M9", 69.140, 79.540],
  ["M9", 69.140, 84.740], ["M9", 74.340, 79.540], ["M9", 74.340, 84.740],
  ["M9", 63.940, 178.340], ["M9", 63.940, 183.540], ["M9", 63.940, 188.740],
  ["M9", 69.140, 178.340], ["M9", 69.140, 183.540], ["M9", 69.140, 188.740],
  ["M9", 74.340, 178.340], ["M9", 74.340, 183.540], ["M9", 74.340, 188.740],
  ["M9", 63.940, 277.140], ["M9", 63.940, 282.340], ["M9", 63.940, 287.540],
  ["M9", 69.140, 277.140], ["M9", 69.140, 282.340], ["M9", 69.140, 287.540],
  ["M9", 74.340, 277.140], ["M9", 74.340, 282.340], ["M9", 74.340, 287.540],
  ["M9", 115.940, 27.540], ["M9", 115.940, 32.740], ["M9", 115.940, 37.940],
  ["M9", 121.140, 27.540], ["M9", 121.140, 32.740], ["M9", 121.140, 37.940],
  ["M9", 115.940, 126.340], ["M9", 115.940, 131.540], ["M9", 115.940, 136.740],
  ["M9", 121.140, 126.340], ["M9", 121.140, 131.540], ["M9", 121.140, 136.740],
  ["M9", 115.940, 230.340], ["M9", 115.940, 235.540], ["M9", 121.140, 230.340],
  ["M9", 121.140, 235.540], ["M9", 115.940, 329.140], ["M9", 115.940, 334.340],
  ["M9", 115.940, 339.540], ["M9", 121.140, 329.140], ["M9", 121.140, 334.340],
  ["M9", 121.140, 339.540], ["M9", 162.740, 79.540], ["M9", 162.740, 84.740],
  ["M9", 167.940, 79.540], ["M9", 167.940, 84.740], ["M9", 173.140, 79.540],
  ["M9", 173.140, 84.740], ["M9", 162.740, 178.340], ["M9", 162.740, 183.540],
  ["M9", 162.740, 188.740], ["M9", 167.940, 178.340], ["M9", 167.940, 183.540],
  ["M9", 167.940, 188.740], ["M9", 173.140, 178.340], ["M9", 173.140, 183.540],
  ["M9", 173.140, 188.740], ["M9", 162.740, 277.140], ["M9", 162.740, 282.340],
  ["M9", 162.740, 287.540], ["M9", 167.940, 277.140], ["M9", 167.940, 282.340],
  ["M9", 167.940, 287.540], ["M9", 173.140, 277.140], ["M9", 173.140, 282.340],
  ["M9", 173.140, 287.540], ["M9", 214.740, 27.540], ["M9", 214.740, 32.740],
  ["M9", 214.740, 37.940], ["M9", 219.940, 27.540], ["M9", 219.940, 32.740],
  ["M9", 219.940, 37.940], ["M9", 225.140, 27.540], ["M9", 225.140, 32.740],
  ["M9", 225.140, 37.940], ["M9", 214.740, 126.340], ["M9", 214.740, 131.540],
  ["M9", 214.740, 136.740], ["M9", 219.940, 126.340], ["M9", 219.940, 131.540],
  ["M9", 219.940, 136.740], ["M9", 225.140, 126.340], ["M9", 225.140, 131.540],
  ["M9", 225.140, 136.740], ["M9", 214.740, 230.340], ["M9", 214.740, 235.540],
  ["M9", 219.940, 230.340], ["M9", 219.940, 235.540], ["M9", 225.140, 230.340],
  ["M9", 225.140, 235.540], ["M9", 214.740, 329.140], ["M9", 214.740, 334.340],
  ["M9", 214.740, 339.540], ["M9", 219.940, 329.140], ["M9", 219.940, 334.340],
  ["M9", 219.940, 339.540], ["M9", 225.140, 329.140], ["M9", 225.140, 334.340],
  ["M9", 225.140, 339.540]
]
sources.VSS = [
  ["M9", 14.540, 76.940], ["M9", 14.540, 82.140], ["M9", 14.540, 87.340],
  ["M9", 19.740, 76.940], ["M9", 19.740, 82.140], ["M9", 19.740, 87.340],
  ["M9", 24.940, 76.940], ["M9", 24.940, 82.140], ["M9", 24.940, 87.340],
  ["M9", 14.540, 175.740], ["M9", 14.540, 180.940], ["M9", 14.540, 186.140],
  ["M9", 19.740, 175.740], ["M9", 19.740, 180.940], ["M9", 19.740, 186.140],
  ["M9", 24.940, 175.740], ["M9", 24.940, 180.940], ["M9", 24.940, 186.140],
  ["M9", 14.540, 279.740], ["M9", 14.540, 284.940], ["M9", 19.740, 279.740],
  ["M9", 19.740, 284.940], ["M9", 24.940, 279.740], ["M9", 24.940, 284.940],
  ["M9", 66.540, 30.140], ["M9", 66.540, 35.340], ["M9", 71.740, 30.140],
  ["M9", 71.740, 35.340], ["M9", 66.540, 128.940], ["M9", 66.540, 134.140],
  ["M9", 66.540, 139.340], ["M9", 71.740, 128.940], ["M9", 71.740, 134.140],
  ["M9", 71.740, 139.340], ["M9", 66.540, 227.740], ["M9", 66.540, 232.940],
  ["M9", 66.540, 238.140], ["M9", 71.740, 227.740], ["M9", 71.740, 232.940],
  ["M9", 71.740, 238.140], ["M9", 66.540, 326.540], ["M9", 66.540, 331.740],
  ["M9", 66.540, 336.940], ["M9", 71.740, 326.540], ["M9", 71.740, 331.740],
  ["M9", 71.740, 336.940], ["M9", 113.340, 76.940], ["M9", 113.340, 82.140],
  ["M9", 113.340, 87.340], ["M9", 118.540, 76.940], ["M9", 118.540, 82.140],
  ["M9", 118.540, 87.340], ["M9", 123.740, 76.940], ["M9", 123.740, 82.140],
  ["M9", 123.740, 87.340], ["M9", 113.340, 175.740], ["M9", 113.340, 180.940],
  ["M9", 113.340, 186.140], ["M9", 118.540, 175.740], ["M9", 118.540, 180.940],
  ["M9", 118.540, 186.140], ["M9", 123.740, 175.740], ["M9", 123.740, 180.940],
  ["M9", 123.740, 186.140], ["M9", 113.340, 279.740], ["M9", 113.340, 284.940],
  ["M9", 118.540, 279.740], ["M9", 118.540, 284.940], ["M9", 123.740, 279.740],
  ["M9", 123.740, 284.940], ["M9", 165.340, 30.140], ["M9", 165.340, 35.340],
  ["M9", 170.540, 30.140], ["M9", 170.540, 35.340], ["M9", 175.740, 30.140],
  ["M9", 175.740, 35.340], ["M9", 165.340, 128.940], ["M9", 165.340, 134.140],
  ["M9", 165.340, 139.340], ["M9", 170.540, 128.940], ["M9", 170.540, 134.140],
  ["M9", 170.540, 139.340], ["M9", 175.740, 128.940], ["M9", 175.740, 134.140],
  ["M9", 175.740, 139.340], ["M9", 165.340, 227.740], ["M9", 165.340, 232.940],
  ["M9", 165.340, 238.140], ["M9", 170.540, 227.740], ["M9", 170.540, 232.940],
  ["M9", 170.540, 238.140], ["M9", 175.740, 227.740], ["M9", 175.740, 232.940],
  ["M9", 175.740, 238.140], ["M9", 165.340, 326.540], ["M9", 165.340, 331.740],
  ["M9", 165.340, 336.940], ["M9", 170.540, 326.540], ["M9", 170.540, 331.740],
  ["M9", 170.540, 336.940], ["M9", 175.740, 326.540], ["M9", 175.740, 331.740],
  ["M9", 175.740, 336.940], ["M9", 212.140, 76.940], ["M9", 212.140, 82.140],
  ["M9", 212.140, 87.340], ["M9", 217.340, 76.940], ["M9", 217.340, 82.140],
  ["M9", 217.340, 87.340], ["M9", 222.540, 76.940], ["M9", 222.540, 82.140],
  ["M9", 222.540, 87.340], ["M9", 212.140, 175.740], ["M9", 212.140, 180.940],
  ["M9", 212.140, 186.140], ["M9", 217.340, 175.740], ["M9", 217.340, 180.940],
  ["M9", 217.340, 186.140], ["M9", 222.540, 175.740], ["M9", 222.540, 180.940],
  ["M9", 222.540, 186.140], ["M9", 212.140, 279.740], ["M9", 212.140, 284.940],
  ["M9", 217.340, 279.740], ["M9", 217.340, 284.940], ["M9", 222.540, 279.740],
  ["M9", 222.540, 284.940]
]
