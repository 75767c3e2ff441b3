source [file join [file dirname [info script]] settings.tcl]
set from_stage scan_stitch
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
set stage detail_place

# REPAIR
# Functional mode holds the scan enable and chain inputs constant, and repair skips constant
# nets. Their case analysis is lifted for the repair, so that each gets its buffer tree, and
# the constraints are read again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_design
read_sdc $::env(SDC_FILE)

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement

# SETUP
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

source [file join [file dirname [info script]] .. common save.tcl]
write_verilog $stage_dir/$design.v

# REPORTS
estimate_parasitics -placement
report_clock_slacks $stage_dir/clock_slacks.txt
report_cells $stage_dir/cells.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.txt
