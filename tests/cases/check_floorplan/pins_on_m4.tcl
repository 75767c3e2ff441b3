# fails: pins
source flow/lane/settings.tcl
set pin_layer M4
