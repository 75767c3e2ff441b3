source [file join [file dirname [info script]] settings.tcl]
set from_stage final
source [file join [file dirname [info script]] .. common load.tcl]

# ABSTRACT
# Obstructions cover every routing layer up to M6 over the whole block, so the top routes over
# the lane only on M7.
file mkdir $::env(RESULTS_DIR)/views
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/$design.lef
