source [file join [file dirname [info script]] settings.tcl]
set from_stage cts
set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
set stage global_route
set stage_dir $::env(RESULTS_DIR)/$stage
file mkdir $stage_dir

# ROUTING
# The route stops on any overflow.
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt

# REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt

source [file join [file dirname [info script]] .. common save.tcl]

# REPORTS
estimate_parasitics -global_routing
report_stage $stage_dir
