source [file join [file dirname [info script]] settings.tcl]
set from_stage detail_place
set corners {SS FF}
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
set stage cts

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew

# CONSTRAINTS BEHIND THE TREE
# The constraints are read again so that the port budgets count from the mean arrival of the
# registers, as sign-off counts them.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

source [file join [file dirname [info script]] .. common save.tcl]

# REPORTS
estimate_parasitics -placement
report_stage $stage_dir
