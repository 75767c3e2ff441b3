# Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode every clock runs at 10 ns from the tester.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name acq_clk -period 10000 [get_ports acq_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane_rclk_$lane -period 10000 [get_ports lane_rclk_$lane]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode: the scan enable is high.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS BY CLOCK
# Chain c of lane k is scan bit 6k+c: chains 0 to 3 core_clk, 4 the lane's recovered clock, 5 ring_clk.
# Top chains: 48 to 53 core_clk, 54 acq_clk, 55 ring_clk.
set core_in {}
set core_out {}
set ring_in {ring_in_valid ring_in_data[*] scan_in[55]}
set ring_out {ring_out_valid ring_out_data[*] scan_out[55]}
for {set lane 0} {$lane < 8} {incr lane} {
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend core_in "scan_in[[expr {6 * $lane + $chain}]]"
    lappend core_out "scan_out[[expr {6 * $lane + $chain}]]"
  }
  lappend ring_in "scan_in[[expr {6 * $lane + 5}]]"
  lappend ring_out "scan_out[[expr {6 * $lane + 5}]]"
  set phy_io [at_mean_arrival lane_rclk_$lane]
  set phy_in [get_ports "rx_data_${lane}[*] rx_valid_$lane rx_marker_$lane scan_in[[expr {6 * $lane + 4}]]"]
  set phy_out [get_ports "scan_out[[expr {6 * $lane + 4}]]"]
  set_input_delay {*}$phy_io -max 4500 $phy_in
  set_input_delay {*}$phy_io -min 0 $phy_in
  set_output_delay {*}$phy_io -max 4500 $phy_out
  set_output_delay {*}$phy_io -min 0 $phy_out
}
for {set chain 48} {$chain < 54} {incr chain} {
  lappend core_in "scan_in[$chain]"
  lappend core_out "scan_out[$chain]"
}
set core_io [at_mean_arrival core_clk]
set acq_io [at_mean_arrival acq_clk]
set ring_io [at_mean_arrival ring_clk]
set_input_delay {*}$core_io -max 4500 [get_ports $core_in]
set_input_delay {*}$core_io -min 0 [get_ports $core_in]
set_output_delay {*}$core_io -max 4500 [get_ports $core_out]
set_output_delay {*}$core_io -min 0 [get_ports $core_out]
set_input_delay {*}$acq_io -max 4500 [get_ports {acq_ready scan_in[54]}]
set_input_delay {*}$acq_io -min 0 [get_ports {acq_ready scan_in[54]}]
set_output_delay {*}$acq_io -max 4500 [get_ports {acq_data[*] acq_first acq_valid scan_out[54]}]
set_output_delay {*}$acq_io -min 0 [get_ports {acq_data[*] acq_first acq_valid scan_out[54]}]
set_input_delay {*}$ring_io -max 4500 [get_ports $ring_in]
set_input_delay {*}$ring_io -min 0 [get_ports $ring_in]
set_output_delay {*}$ring_io -max 4500 [get_ports $ring_out]
set_output_delay {*}$ring_io -min 0 [get_ports $ring_out]

# ASYNCHRONOUS RESETS
set reset_inputs [get_ports {rst_core_n rst_ring_n rst_acq_n rst_lane_n_*}]
# Each reset pin only reaches its own reset synchronizer (the lane ones inside the lanes).
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs
# Hold is meaningless on an asynchronous input; the synchronizers take care of release.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# The functional crossings stay bounded as in functional mode; chains never cross domains.
set_max_delay -ignore_clock_latency 470 -from [get_clocks core_clk] -to [get_clocks acq_clk]
# Same reason as above, in the other direction.
set_max_delay -ignore_clock_latency 470 -from [get_clocks acq_clk] -to [get_clocks core_clk]
# Same reason, ring handshakes into the core.
set_max_delay -ignore_clock_latency 470 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same reason, ring handshakes out of the core.
set_max_delay -ignore_clock_latency 470 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks acq_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks acq_clk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
