# DESIGN
set design tir_lane
set vts {RVT LVT SLVT}                ;# RVT first: taps, ties and hold buffers
# DFFHQx4 has no scan twin. Scan flops and clock gates come only from the RTL or the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# SYNTHESIS
set synth_effort medium

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 62.0             ;# percent, scan netlist and taps over the core
set aspect_ratio 2.2                  ;# height over width
set core_margin 0.54                  ;# um between die and core on every side
set frozen_core {49.572 108.000}      ;# um, inside the outline of RTL freeze
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25                   ;# um; the kit's limit is 30
set port_buffer BUFx3_ASAP7_75t_SL

# PINS
set pin_layer M5
set pin_size {0.024 0.192}
set pin_groups {
    south {lane_rclk rst_lane_n rx_valid rx_marker rx_data}
    north {
        ring_clk ring_rst ring_in_valid ring_in_data
        scan_en scan_in
        core_rst dsk_arm dsk_release coef_swap_arm coef_wr_en coef_wr_index coef_wr_data
        core_clk
        ps_data ps_valid ps_marker est_sample lane_ready dsk_seen
        scan_out
        ring_out_valid ring_out_data
    }
}

# REGIONS
set fence_density 0.5                 ;# cell area over band area in fenced bands

# POWER GRID
set supply_layer M6
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}   ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# PLACEMENT
set place_density 0.70

# SCAN
set scan_band 2.16                     ;# um, height of one pass of a chain
set scan_chains {
    0 core_clk
    1 core_clk
    2 core_clk
    3 core_clk
    4 lane_rclk
    5 ring_clk
}
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# CLOCK TREE
# Clock wire is estimated as M5, at 19 ohm/um. The platform's 51 ohm/um overstates a tree that is
# routed on M4 to M6.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_max_skew 30                 ;# ps, within the lane at either corner

# REPAIR
set setup_margin 10                   ;# ps kept for sign-off's own extraction
set hold_margin 15                    ;# ps, at both corners

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# GRADE
# A speed grade other than the base one may set its own values of the settings above.
if {[info exists ::env(GRADE_LANE_SETTINGS)]} { source $::env(GRADE_LANE_SETTINGS) }
