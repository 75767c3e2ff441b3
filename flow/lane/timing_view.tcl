source [file join [file dirname [info script]] settings.tcl]
set from_stage detail_place
source [file join [file dirname [info script]] .. common load.tcl]

# TIMING VIEW
# One corner a session, from the constraints without their driving cells, so that the view holds
# neither the slow corner's clock-to-output at other corners nor the port driver's delay.
# Clocks are still ideal, so the view serves the top's early placement only.
estimate_parasitics -placement
set name ${design}_[string tolower $corner]
file mkdir $::env(RESULTS_DIR)/views
write_timing_model -library_name $name -cell_name $design $::env(RESULTS_DIR)/views/$name.lib
