source [file join [file dirname [info script]] settings.tcl]
set from_stage global_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set stage detail_route
set stage_dir $::env(RESULTS_DIR)/$stage
file mkdir $stage_dir

# ROUTING
detailed_route -output_drc $stage_dir/violations.rpt -droute_end_iter 64
detailed_route -check_only

# ANTENNAS
# The kit's technology file states no antenna rules, so a violation here means that the kit has
# changed, and the stage stops.
if {[check_antennas -report_file $stage_dir/antennas.rpt]} {
    error "antenna violations, see $stage_dir/antennas.rpt"
}

source [file join [file dirname [info script]] .. common save.tcl]
