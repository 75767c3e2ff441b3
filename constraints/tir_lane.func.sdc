# Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name lane_rclk -period 1882.353 [get_ports lane_rclk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 55 [get_clocks lane_rclk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk lane_rclk ring_clk}]

# MODE
# Functional mode: the scan enable is low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the chain inputs are tied low by the chip.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PHY INTERFACE
# The lane keeps 50 ps of the specification's 750 ps for the top's port buffer and wire.
set phy_io [at_mean_arrival lane_rclk]
set_input_delay {*}$phy_io -max 800 [get_ports {rx_data[*] rx_valid rx_marker}]
set_input_delay {*}$phy_io -min 0 [get_ports {rx_data[*] rx_valid rx_marker}]

# CORE INTERFACE
# Both ends of every core port are registers; the lane gets about a third of the cycle.
set core_io [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst dsk_arm dsk_release coef_wr_en coef_wr_index[*] coef_wr_data[*] coef_swap_arm}]
set core_outputs [get_ports {ps_data[*] ps_valid ps_marker est_sample[*] lane_ready dsk_seen}]
set_input_delay {*}$core_io -max 600 $core_inputs
set_input_delay {*}$core_io -min 0 $core_inputs
set_output_delay {*}$core_io -max 600 $core_outputs
set_output_delay {*}$core_io -min 0 $core_outputs

# RING INTERFACE
set ring_io [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_io -max 4500 $ring_inputs
set_input_delay {*}$ring_io -min 0 $ring_inputs
set_output_delay {*}$ring_io -max 4500 $ring_outputs
set_output_delay {*}$ring_io -min 0 $ring_outputs

# SCAN OUTPUTS
# Chains 0 to 3 end on core_clk flops, chain 4 on lane_rclk and chain 5 on ring_clk.
set_output_delay {*}$core_io -max 600 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_io -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$phy_io -max 800 [get_ports {scan_out[4]}]
set_output_delay {*}$phy_io -min 0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_io -max 4500 [get_ports {scan_out[5]}]
set_output_delay {*}$ring_io -min 0 [get_ports {scan_out[5]}]

# SCAN OUTPUTS IN FUNCTIONAL MODE
# The chain outputs are only sampled by the tester in shift mode, where they are timed; in
# functional mode they carry no data that anything outside reads.
set_false_path -to [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESET
# rst_lane_n only reaches the lane_rclk reset synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_lane_n]
# Hold is meaningless on an asynchronous input; the synchronizer takes care of release.
set_false_path -hold -from [get_ports rst_lane_n]

# CLOCK CROSSINGS
# lane_rclk and core_clk are locked in rate but not in phase, so every crossing between them is
# bounded, not timed. The elastic buffer's Gray pointers are held to the specification's 470 ps
# per bit; the buffer words they qualify and the reset levels get the same bound.
set_max_delay -ignore_clock_latency 470 -from [get_clocks lane_rclk] -to [get_clocks core_clk]
# Same reason as above, in the other direction (read pointer and core reset level).
set_max_delay -ignore_clock_latency 470 -from [get_clocks core_clk] -to [get_clocks lane_rclk]
# Ring handshakes are toggles through two-flop synchronizers; their held data words take the same bound.
set_max_delay -ignore_clock_latency 470 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same reason as above, in the other direction (acknowledge toggle, read data, core reset level).
set_max_delay -ignore_clock_latency 470 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between unrelated clocks; the synchronizers handle metastability.
set_false_path -hold -from [get_clocks lane_rclk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks; the synchronizers handle metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_rclk]
# Hold has no meaning between unrelated clocks; the synchronizers handle metastability.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks; the synchronizers handle metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
