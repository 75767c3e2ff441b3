# stops: not found
source constraints/tir_lane.func.sdc
set_input_delay -clock core_clk 100 [get_ports core_reset]
