source [file join [file dirname [info script]] settings.tcl]
set from_stage global_place
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set stage scan_stitch

# CHAINS
stitch_scan_chains $scan_chains $scan_band

# CHECKS
# Unstitched scan inputs count as unconstrained endpoints, so the constraints are checked here.
check_setup -unconstrained_endpoints -no_clock

source [file join [file dirname [info script]] .. common save.tcl]
