source [file join [file dirname [info script]] settings.tcl]
set from_stage detail_place
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] reports.tcl]
set stage cts

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# CORE CLOCK TRUNK
# Buffers from the core_clk pin on the west edge to the die centre, in the band between the lanes
# and the north band, where the balanced tree starts. The first one sits at the pin.
set lane_top 0
set north_bottom [ord::dbu_to_microns [[$block getCoreArea] yMax]]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "tir_lane"} {
        set lane_top [expr {max($lane_top, [ord::dbu_to_microns [$box yMax]])}]
    } elseif {[[$inst getMaster] isBlock]} {
        set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set centre_x [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set centre_y [expr {($lane_top + $north_bottom) / 2}]
set pin [[$block findBTerm core_clk] getBBox]
set pin_x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + 1.0}]
set pin_y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]

for {set index $trunk_stages} {$index >= 1} {incr index -1} {
    if {$index == 1} {
        set location [list $pin_x $pin_y]
    } else {
        set location [list [expr {$centre_x * ($index - 1) / ($trunk_stages - 1)}] $centre_y]
    }
    insert_buffer -net [get_nets -of_objects [get_ports core_clk]] -buffer_cell $trunk_buffer \
        -location $location -buffer_name core_clk_trunk -net_name core_clk_trunk
}
set trunk [get_cells core_clk_trunk*]
set_dont_touch $trunk

# The trunk's nets are routed at twice the width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach buffer $trunk {
    assign_ndr -ndr clock_trunk -net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]]
}
puts [format "core_clk trunk: %d buffers to %.1f %.1f" [llength $trunk] $centre_x $centre_y]

# TREES
# The lanes' clock pins are sinks of the core_clk tree, which counts each lane's own insertion
# from its timing view and so reaches the lane pin that much earlier than the top's registers.
# The memories' clock pins stay on the tree too: this tree builder balances them with the
# registers, within the registers' own spread, and builds no macro tree apart.
clock_tree_synthesis -buf_list $clock_buffers

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

source [file join [file dirname [info script]] .. common save.tcl]

# REPORTS
estimate_parasitics -placement
report_top_stage $stage_dir
