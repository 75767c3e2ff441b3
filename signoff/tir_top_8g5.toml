include = "signoff/tir_top.limits.toml"
design = "designs/tir_top_8g5.json"
patience = 4

# Release 1.6: the top of the base grade, built from the current RTL with its spare cells, on the
# grade's spare lane
[files]
synth = "build/8g5/tir_top/synth/tir_top.v"
def = "build/8g5/tir_top_spares/final/tir_top.def"
gds = "build/8g5/tir_top_spares/final/tir_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tir_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tir_top.shift.sdc"]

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

[[macro]]
name = "fakeram_256x64"
model = ["build/8g5/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/8g5/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "tir_lane"
lef = "build/8g5/tir_lane_spares/views/tir_lane.lef"
gds = "build/8g5/tir_lane_spares/final/tir_lane.gds"
lib = { slow = "build/8g5/tir_lane_spares/views/tir_lane_ss.lib", typical = "build/8g5/tir_lane_spares/views/tir_lane_tt.lib", fast = "build/8g5/tir_lane_spares/views/tir_lane_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "rst_acq_n"]
reason = "asynchronous reset pins of the top's domains"

[[crossing]]
scheme = "reset"
from = ["acq_rst_n"]
reason = "the acquisition reset, synchronized and registered in acq_clk, taken into core_clk by the output FIFO so that a reset of either side flushes both"

[[crossing]]
scheme = "other"
from = ["rst_lane_n_*"]
to = ["u_lane_*.rst_lane_n"]
reason = "each lane's reset pin goes straight to its lane, whose own reset synchronizer takes it into lane_rclk; the lane's sign-off checks that chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ofifo.write_gray", "u_ofifo.read_gray"]
reason = "the output FIFO's Gray pointers, two flops on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ofifo.write_hold", "u_ofifo.read_held"]
reason = "the output FIFO's flush handshake: the write side's hold and the read side's answer, each seen through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.request_toggle", "u_ring.u_node.ack_toggle", "u_ring.u_node.hold_request", "u_ring.u_node.hold_echo", "u_ring.u_node.hold_pending"]
reason = "the top ring node's channel between ring_clk and core_clk: request and acknowledge toggles, the core reset's hold request and its echo, and the core side's reset that is not yet announced"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.channel_write", "u_ring.u_node.channel_last", "u_ring.u_node.channel_address", "u_ring.u_node.channel_data"]
to = ["u_ring.u_node.core_write", "u_ring.u_node.core_last", "u_ring.u_node.core_address", "u_ring.u_node.core_data"]
reason = "the top ring node's transaction word, held from the request toggle until the acknowledge returns, and captured in core_clk when the synchronized request toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.core_data", "u_ring.u_node.core_done"]
to = ["u_ring.u_node.channel_data", "u_ring.u_node.held_valid", "u_ring.u_node.done_valid"]
reason = "read data fetched in core_clk and the flag that the transfer was carried out, both changed only with the acknowledge toggle or while the channel is busy, held until the next request, and taken in ring_clk once the synchronized acknowledge toggle matches the request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# SPARES
# The spare stage adds its groups to the grade's routed top and keeps every other cell, net and
# wire of it, as in release 1.3. Fill is taken out and put back around them.
[frozen]
start = "build/8g5/tir_top/final/tir_top.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "spare cells and the tie cells that hold their inputs, added after routing for metal-only fixes, with their tie nets"

# The groups are the grid points that the plan's rules keep on this layout, 257 here
# (points.rpt of the spare stage): 257 groups of 17 cells, nothing moved, resized or removed,
# and at most ten rerouted nets for each of the 514 tie nets.
[[goal]]
figure = "cells_added"
max = 4369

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
max = 5140
