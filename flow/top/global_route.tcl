source [file join [file dirname [info script]] settings.tcl]
set from_stage cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] reports.tcl]
set stage global_route
set stage_dir $::env(RESULTS_DIR)/$stage
file mkdir $stage_dir

# MEMORY PIN ACCESS
# The memories' pins are small M4 squares at one edge, beside the memory's own M4 supply bars.
# Reached by a via from M5 above the memory, a pin's wire ends too near those bars, so M5 is kept
# off a strip just inside the pin edge and the pins are reached from outside.
set access_layer [[ord::get_db_tech] findLayer M5]
set strip [ord::microns_to_dbu $pin_access_strip]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "tir_lane"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        odb::dbObstruction_create $block $access_layer [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    } else {
        odb::dbObstruction_create $block $access_layer [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    }
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations $route_iterations -verbose
estimate_parasitics -global_routing
read_modes

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# The repaired netlist is routed afresh: an incremental route left ten times the overflow.
global_route -congestion_report_file $stage_dir/congestion_repaired.rpt -congestion_iterations $route_iterations -verbose

source [file join [file dirname [info script]] .. common save.tcl]
write_guides $stage_dir/$design.guide

# REPORTS
estimate_parasitics -global_routing
report_top_stage $stage_dir
