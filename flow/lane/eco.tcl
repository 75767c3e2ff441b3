source [file join [file dirname [info script]] settings.tcl]
set from_stage final
set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
set stage eco
set stage_dir $::env(RESULTS_DIR)/$stage
file mkdir $stage_dir

# PARASITICS OF THE ROUTED LANE
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $::env(RESULTS_DIR)/final/$design.spef
}
report_clock_slacks $stage_dir/clock_slacks_before.txt

# EDITS
# Fill comes out so that new and resized cells find room. Only cells that the repairs add or
# resize move: every other cell is locked through the legalization.
remove_fillers
set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
global_route -end_incremental

# ROUTING
detailed_route -output_drc $stage_dir/violations.rpt
filler_placement $fill_cells
global_connect
check_placement

source [file join [file dirname [info script]] .. common save.tcl]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $stage_dir/$design.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $stage_dir/$design.spef
}
report_stage $stage_dir
