source [file join [file dirname [info script]] libraries.tcl]

# CHECKPOINT
# Behind the clock tree, set clock_tree_built before this file: the constraints then count the
# port budgets from the registers' mean clock arrival.
read_db $::env(RESULTS_DIR)/$from_stage/$design.odb
read_sdc $::env(SDC_FILE)
if {[info exists clock_tree_built] && $clock_tree_built} { set_propagated_clock [all_clocks] }
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
