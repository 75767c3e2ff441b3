include = "signoff/tir_lane.limits.toml"
design = "designs/tir_lane.json"

[files]
synth = "build/tir_lane/synth/tir_lane.v"
def = "build/tir_lane/final/tir_lane.def"
gds = "build/tir_lane/final/tir_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/tir_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tir_lane.shift.sdc"]

# Lane port budgets, taken from the top's floorplan: the top keeps 50 ps of each PHY budget for
# its port buffer, and each core port is split between the two registers at its ends.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.80]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_lane_n"]
reason = "the lane's recovered-clock reset pin, asynchronous"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"
