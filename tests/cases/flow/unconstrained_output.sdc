# stops: unconstrained endpoint
source constraints/tir_lane.func.sdc
unset_output_delay -clock core_clk [get_ports ps_valid]
