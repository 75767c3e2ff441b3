source [file join [file dirname [info script]] settings.tcl]
set from_stage scan_stitch
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
set stage detail_place

# PORT BUFFERS
# Every port that switches gets a buffer of its own. Functional mode holds the scan enable and the
# chain inputs constant, and buffering and repair skip a constant net, so they are freed here. The
# enable then also gets its buffer tree along with the slew, capacitance and fanout repairs.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
buffer_ports -buffer_cell $port_buffer
set_opt_config -keep_port_buffers 1

# REPAIR
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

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
