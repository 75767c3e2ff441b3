source [file join [file dirname [info script]] settings.tcl]
set from_stage scan_swap
source [file join [file dirname [info script]] load.tcl]
set stage global_place

# PORT BUFFERS
# Every switching port gets a buffer of its own, and the PHY ones land in the strip under their
# lane. buffer_ports passes over clock inputs and inputs held by case analysis (the scan enable
# and the lanes' scan inputs), so these get theirs one by one. The core, acquisition and ring
# clocks are left to the clock tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [get_ports {scan_en scan_in[*] lane_rclk_*}] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -net $net -buffer_cell $port_buffer -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

source [file join [file dirname [info script]] .. common save.tcl]
