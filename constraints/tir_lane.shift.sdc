# Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode every clock runs at 10 ns from the tester.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name lane_rclk -period 10000 [get_ports lane_rclk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk lane_rclk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk lane_rclk ring_clk}]

# MODE
# Shift mode: the scan enable is high.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS BY CLOCK
set core_io [at_mean_arrival core_clk]
set phy_io [at_mean_arrival lane_rclk]
set ring_io [at_mean_arrival ring_clk]
set core_inputs [get_ports {core_rst dsk_arm dsk_release coef_wr_en coef_wr_index[*] coef_wr_data[*] coef_swap_arm scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {ps_data[*] ps_valid ps_marker est_sample[*] lane_ready dsk_seen scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set phy_inputs [get_ports {rx_data[*] rx_valid rx_marker scan_in[4]}]
set phy_outputs [get_ports {scan_out[4]}]
set ring_inputs [get_ports {ring_rst ring_in_valid ring_in_data[*] scan_in[5]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[5]}]
foreach {io inputs outputs} [list $core_io $core_inputs $core_outputs $phy_io $phy_inputs $phy_outputs $ring_io $ring_inputs $ring_outputs] {
  set_input_delay {*}$io -max 4500 $inputs
  set_input_delay {*}$io -min 0 $inputs
  set_output_delay {*}$io -max 4500 $outputs
  set_output_delay {*}$io -min 0 $outputs
}

# ASYNCHRONOUS RESET
# rst_lane_n only reaches the lane_rclk reset synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_lane_n]
# Hold is meaningless on an asynchronous input; the synchronizer takes care of release.
set_false_path -hold -from [get_ports rst_lane_n]

# CLOCK CROSSINGS
# The functional crossings stay bounded as in functional mode; chains never cross domains.
set_max_delay -ignore_clock_latency 470 -from [get_clocks lane_rclk] -to [get_clocks core_clk]
# Same reason as above, in the other direction.
set_max_delay -ignore_clock_latency 470 -from [get_clocks core_clk] -to [get_clocks lane_rclk]
# Same reason, ring handshakes into the core.
set_max_delay -ignore_clock_latency 470 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same reason, ring handshakes out of the core.
set_max_delay -ignore_clock_latency 470 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks lane_rclk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_rclk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
