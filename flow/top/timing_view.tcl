source [file join [file dirname [info script]] settings.tcl]
set from_stage final
set ::clock_tree_built 1
# The lane's view of this session's corner; the memories have a typical view only.
set lane_lib $::env(LANE_VIEWS)/tir_lane_[string tolower $::env(CORNER)].lib
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]

# TIMING VIEW
# One corner a session, from the functional constraints without their driving cells, so that the
# view holds neither another corner's clock-to-output nor the port driver's delay. Clocks are
# propagated through the routed tree, wires come from the final extraction, and each lane is
# timed by its own view of the same corner.
read_spef $::env(RESULTS_DIR)/final/$design.spef
set name ${design}_[string tolower $corner]
file mkdir $::env(RESULTS_DIR)/views
write_timing_model -library_name $name -cell_name $design $::env(RESULTS_DIR)/views/$name.lib
