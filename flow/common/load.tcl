source [file join [file dirname [info script]] libraries.tcl]

# CHECKPOINT
read_db $::env(RESULTS_DIR)/$from_stage/$design.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
