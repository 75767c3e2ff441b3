source [file join [file dirname [info script]] settings.tcl]
read_db $::env(RESULTS_DIR)/final/$design.odb

# ABSTRACT
# Every layer that the top uses is closed over the whole die, and the supply pins are the M7
# straps.
file mkdir $::env(RESULTS_DIR)/views
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/$design.lef
