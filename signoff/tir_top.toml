include = "signoff/tir_top.limits.toml"
design = "designs/tir_top.json"
patience = 4

[files]
synth = "build/tir_top/synth/tir_top.v"
def = "build/tir_top/final/tir_top.def"
gds = "build/tir_top/final/tir_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tir_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tir_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "tir_lane"
lef = "build/tir_lane/views/tir_lane.lef"
gds = "build/tir_lane/final/tir_lane.gds"
lib = { slow = "build/tir_lane/views/tir_lane_ss.lib", typical = "build/tir_lane/views/tir_lane_tt.lib", fast = "build/tir_lane/views/tir_lane_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "rst_acq_n"]
reason = "asynchronous reset pins of the top's domains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"
