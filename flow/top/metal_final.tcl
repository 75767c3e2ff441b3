source [file join [file dirname [info script]] settings.tcl]
set from_stage splice
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] reports.tcl]
set stage final
set stage_dir $::env(RESULTS_DIR)/$stage
file mkdir $stage_dir

# CHECKS
# Fill and every cell stay where release 1.3 put them, so there is nothing to place.
if {[check_antennas -report_file $stage_dir/antennas.rpt]} {
    error "antenna violations, see $stage_dir/antennas.rpt"
}
check_placement

source [file join [file dirname [info script]] .. common save.tcl]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $stage_dir/$design.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $stage_dir/$design.spef
}
read_modes

# REPORTS
report_top_stage $stage_dir
set_mode func
set fix_pin [get_pins -of_objects [get_cells {u_ring.clip_seen$*}] -filter "name==D"]
foreach scene {func_ss func_ff} {
    report_checks -to $fix_pin -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded -digits 1 \
        -fields {slew cap} > $stage_dir/fix_setup_$scene.txt
    report_checks -to $fix_pin -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded -digits 1 \
        > $stage_dir/fix_hold_$scene.txt
}
