# Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name acq_clk -period 1176.471 [get_ports acq_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane_rclk_$lane -period 1882.353 [get_ports lane_rclk_$lane]
}
set lane_clocks [get_clocks lane_rclk_*]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks acq_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -setup 55 $lane_clocks
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: the scan enable is low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the chain inputs are tied low by the chip.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PHY INTERFACES
for {set lane 0} {$lane < 8} {incr lane} {
  set phy_io [at_mean_arrival lane_rclk_$lane]
  set phy_inputs [get_ports "rx_data_${lane}[*] rx_valid_$lane rx_marker_$lane"]
  set_input_delay {*}$phy_io -max 750 $phy_inputs
  set_input_delay {*}$phy_io -min 0 $phy_inputs
  set_output_delay {*}$phy_io -max 750 [get_ports "scan_out[[expr {6 * $lane + 4}]]"]
  set_output_delay {*}$phy_io -min 0 [get_ports "scan_out[[expr {6 * $lane + 4}]]"]
}

# ACQUISITION INTERFACE
set acq_io [at_mean_arrival acq_clk]
set acq_outputs [get_ports {acq_data[*] acq_first acq_valid scan_out[54]}]
set_input_delay {*}$acq_io -max 590 [get_ports acq_ready]
set_input_delay {*}$acq_io -min 0 [get_ports acq_ready]
set_output_delay {*}$acq_io -max 590 $acq_outputs
set_output_delay {*}$acq_io -min 0 $acq_outputs

# RING INTERFACE
set ring_io [at_mean_arrival ring_clk]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[5] scan_out[11] scan_out[17] scan_out[23] scan_out[29] scan_out[35] scan_out[41] scan_out[47] scan_out[55]}]
set_input_delay {*}$ring_io -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_io -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_io -max 4500 $ring_outputs
set_output_delay {*}$ring_io -min 0 $ring_outputs

# CORE SCAN OUTPUTS
set core_io [at_mean_arrival core_clk]
set core_chains {}
for {set lane 0} {$lane < 8} {incr lane} {
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend core_chains "scan_out[[expr {6 * $lane + $chain}]]"
  }
}
for {set chain 48} {$chain < 54} {incr chain} {
  lappend core_chains "scan_out[$chain]"
}
set_output_delay {*}$core_io -max 590 [get_ports $core_chains]
set_output_delay {*}$core_io -min 0 [get_ports $core_chains]

# SCAN OUTPUTS IN FUNCTIONAL MODE
# The chain outputs are only sampled by the tester in shift mode, where they are timed; in
# functional mode they carry no data that anything outside reads.
set_false_path -to [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
set reset_inputs [get_ports {rst_core_n rst_ring_n rst_acq_n rst_lane_n_*}]
# Each reset pin only reaches its own reset synchronizer (the lane ones inside the lanes).
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs
# Hold is meaningless on an asynchronous input; the synchronizers take care of release.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# The output FIFO's Gray pointers are held to the specification's 470 ps per bit; the reset
# levels that cross with them take the same bound.
set_max_delay -ignore_clock_latency 470 -from [get_clocks core_clk] -to [get_clocks acq_clk]
# Same reason as above, in the other direction (read pointer, acquisition reset level).
set_max_delay -ignore_clock_latency 470 -from [get_clocks acq_clk] -to [get_clocks core_clk]
# Ring handshakes are toggles through two-flop synchronizers; their held data words take the same bound.
set_max_delay -ignore_clock_latency 470 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same reason as above, in the other direction (acknowledge toggle, read data, core reset level).
set_max_delay -ignore_clock_latency 470 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between unrelated clocks; the synchronizers handle metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks acq_clk]
# Hold has no meaning between unrelated clocks; the synchronizers handle metastability.
set_false_path -hold -from [get_clocks acq_clk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks; the synchronizers handle metastability.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks; the synchronizers handle metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
