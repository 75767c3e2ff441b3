source [file join [file dirname [info script]] settings.tcl]
set from_stage final
set clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]

# TIMING VIEW
# One corner a session, from the constraints without their driving cells, so that the view holds
# neither the slow corner's clock-to-output at other corners nor the port driver's delay. Clocks
# are propagated through the routed tree and wires come from the final extraction.
read_spef $::env(RESULTS_DIR)/final/$design.spef
set name ${design}_[string tolower $corner]
if {[info exists ::env(VIEW_KIND)] && $::env(VIEW_KIND) eq "scan"} {
    set name ${design}_scan_[string tolower $corner]
}
file mkdir $::env(RESULTS_DIR)/views
write_timing_model -library_name $name -cell_name $design $::env(RESULTS_DIR)/views/$name.lib
