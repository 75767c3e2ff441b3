source [file join [file dirname [info script]] settings.tcl]
set from_stage detail_route
set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
set stage final

# FILL
filler_placement $fill_cells
global_connect
check_placement

# Extraction drops the router's patches, so the database, the DEF and the netlist are written first.
source [file join [file dirname [info script]] .. common save.tcl]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $stage_dir/$design.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $stage_dir/$design.spef
}

# REPORTS
report_stage $stage_dir
