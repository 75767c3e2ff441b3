source [file join [file dirname [info script]] settings.tcl]
set from_stage global_route
set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
set stage detail_route
set stage_dir $::env(RESULTS_DIR)/$stage
file mkdir $stage_dir

# ROUTING
detailed_route -output_drc $stage_dir/violations.rpt

# ANTENNAS
# The kit's technology file states no antenna rules, so this is expected to find nothing.
if {[check_antennas -report_file $stage_dir/antennas.rpt]} {
    repair_antennas
    detailed_route -output_drc $stage_dir/violations.rpt
}

# The checkpoint is written either way, and the stage fails on any violation left.
source [file join [file dirname [info script]] .. common save.tcl]
if {[file size $stage_dir/violations.rpt]} { error "routing violations left, listed in $stage_dir/violations.rpt" }
