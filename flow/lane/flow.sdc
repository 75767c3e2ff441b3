# Times in ps, loads in fF.
source constraints/tir_lane.func.sdc

# SCAN IN THE LAYOUT FLOW
# The layout flow times the chains along with the functional paths, so that hold repair also
# covers shift mode. The enable and the chain inputs are free here, and the chain inputs get the
# budgets of their clock's other inputs.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set core_io [at_mean_arrival core_clk]
set phy_io [at_mean_arrival lane_rclk]
set ring_io [at_mean_arrival ring_clk]
foreach {io budget chains} [list $core_io 600 {0 1 2 3} $phy_io 800 4 $ring_io 4500 5] {
    set inputs [get_ports [lmap chain $chains { string cat scan_in\[ $chain \] }]]
    set_input_delay {*}$io -max $budget $inputs
    set_input_delay {*}$io -min 0 $inputs
}
# The enable settles over several tester cycles between shift and capture, so its own paths are
# not timed. Its buffer tree comes from the slew and fanout repair.
set_false_path -from [get_ports scan_en]
