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
# FIX PATHS
# Both legs into the claimed gate, the clip register's input and every path from the run
# setting's register, at SS and FF.
set_mode func
set fix_driver [get_pins -of_objects [get_nets metal_clip_flag] -filter "direction==output"]
set fix_cell [get_cells -of_objects $fix_driver]
set clip_pin [get_pins -of_objects [get_cells {u_ring.clip_seen$*}] -filter "name==D"]
set run_register [get_cells {u_ring.u_node.g_working[1].g_setting.value[0]$*}]
proc note {file text} {
    set out [open $file a]
    puts $out $text
    close $out
}
foreach scene {func_ss func_ff} {
    set file $stage_dir/fix_paths_$scene.txt
    close [open $file w]
    foreach {leg delay} {A1 max B1 max A1 min B1 min} {
        note $file "# [get_full_name $fix_cell]/$leg, $delay"
        report_checks -through [get_pins -of_objects $fix_cell -filter "name==$leg"] -path_delay $delay \
            -scenes $scene -format full_clock_expanded -digits 1 -fields {slew cap} >> $file
    }
    foreach delay {max min} {
        note $file "# clip register D, $delay"
        report_checks -to $clip_pin -path_delay $delay -scenes $scene -digits 1 >> $file
        note $file "# from the run register, $delay, worst path to each of ten endpoints"
        report_checks -from $run_register -path_delay $delay -scenes $scene -group_path_count 10 \
            -endpoint_path_count 1 -format end >> $file
    }
}
