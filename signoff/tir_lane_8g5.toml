include = "signoff/tir_lane.limits.toml"
design = "designs/tir_lane_8g5.json"

# Release 1.6: the lane of the base grade, built from the current RTL with its spare cells
[files]
synth = "build/8g5/tir_lane/synth/tir_lane.v"
def = "build/8g5/tir_lane_spares/final/tir_lane.def"
gds = "build/8g5/tir_lane_spares/final/tir_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/tir_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tir_lane.shift.sdc"]

# POWER WINDOW
# Power is taken over the workload's throughput window: 10,000 core cycles of 941 ps (the
# period_ns plusarg in whole picoseconds), which end at the bench's line
#
#   46121.233 ns workload: 2500 groups over 10000 sample indexes, 8.000 samples per elapsed core cycle
#
# 46121.233 - 10000 x 0.941 = 36711.233 ns, so the window runs from 36711.233 to 46121.233 ns,
# taken inward to whole nanoseconds.
[power]
from_ns = 36712
to_ns = 46121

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.write_gray"]
reason = "the elastic buffer's Gray write pointer, two flops in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.lane_request", "u_ebuf.core_request", "u_ebuf.u_lane_request_sync.stage[1]", "u_ebuf.u_core_request_sync.stage[1]"]
reason = "the elastic buffer's reset handshake: each side's reset request is synchronized into the other side, and each side's view of it is echoed back"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.request_toggle", "u_ring.u_node.ack_toggle", "u_ring.u_node.hold_request", "u_ring.u_node.hold_echo", "u_ring.u_node.hold_pending"]
reason = "the ring node's channel between ring_clk and core_clk: request and acknowledge toggles, the core reset's hold request and its echo, and the core side's reset that is not yet announced"

[[crossing]]
scheme = "qualified"
from = ["u_ebuf.entries"]
to = ["u_ebuf.read_entry", "u_ebuf.lap_again"]
reason = "elastic-buffer words, read only once the synchronized write pointer shows four entries, and then at the fixed rate two entries behind the writer; the lap bit is read again one cycle later, after a write that raced the read has settled, so that an overwritten entry is never passed on"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.channel_write", "u_ring.u_node.channel_last", "u_ring.u_node.channel_address", "u_ring.u_node.channel_data"]
to = ["u_ring.u_node.core_write", "u_ring.u_node.core_last", "u_ring.u_node.core_address", "u_ring.u_node.core_data"]
reason = "the ring node's transaction word, held from the request toggle until the acknowledge returns, and captured in core_clk when the synchronized request toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.core_data", "u_ring.u_node.core_done"]
to = ["u_ring.u_node.channel_data", "u_ring.u_node.held_valid", "u_ring.u_node.done_valid"]
reason = "read data fetched in core_clk and the flag that the transfer was carried out, both changed only with the acknowledge toggle or while the channel is busy, held until the next request, and taken in ring_clk once the synchronized acknowledge toggle matches the request"

# A bench whose design is the lane itself, for inputs that the top never gives and outputs that
# it does not show: late releases, the restart after an underflow, and lane_ready after a replay.
[[extra_bench]]
top = "tir_lane_tb"
files = ["build/8g5/src/tb/tir_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# SPARES
# The spare stage adds its groups to the grade's routed lane and keeps every other cell, net and
# wire of it, as in release 1.3. Fill is taken out and put back around them.
[frozen]
start = "build/8g5/tir_lane/final/tir_lane.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "spare cells and the tie cells that hold their inputs, added after routing for metal-only fixes, with their tie nets"

# The same bounds as release 1.3's: 46 groups of 15 cells, nothing moved, resized or removed, and
# at most ten rerouted nets for each of the 92 tie nets.
[[goal]]
figure = "cells_added"
max = 690

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 920
