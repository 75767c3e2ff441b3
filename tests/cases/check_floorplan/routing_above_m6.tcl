# fails: routing
source flow/lane/settings.tcl
set max_routing_layer M7
