source [file join [file dirname [info script]] settings.tcl]
set from_stage scan_stitch
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
set stage detail_place

# REPAIR
# Functional mode holds scan_en constant, and repair skips a constant net. It is freed here so that
# the enable gets its buffer tree along with the slew, capacitance and fanout repairs.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement

source [file join [file dirname [info script]] .. common save.tcl]

# REPORTS
estimate_parasitics -placement
report_clock_slacks $stage_dir/clock_slacks.txt
report_cells $stage_dir/cells.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.txt
