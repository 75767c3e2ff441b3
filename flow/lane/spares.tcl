source [file join [file dirname [info script]] settings.tcl]
set from_stage start
set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
set stage final
set stage_dir $::env(RESULTS_DIR)/$stage
file mkdir $stage_dir

# SPARES
# Every cell of release 1.0 stays where it is, locked, and keeps its size and wires.
set block [ord::get_db_block]
remove_fillers
set frozen [lmap inst [$block getInsts] { if {[$inst getPlacementStatus] ne "PLACED"} continue; set inst }]
foreach inst $frozen { $inst setPlacementStatus LOCKED }
global_route -start_incremental

# The lane's control logic has no 3-input NAND or NOR, so its groups leave them out.
set added [insert_spares [spare_points $::env(SPARE_POINTS)] {nand3 nor3}]
detailed_placement
foreach inst $added { $inst setDoNotTouch 1 }
foreach inst $frozen { $inst setPlacementStatus PLACED }
set spread [spare_spread $added]
write_spare_map $stage_dir/spares.tsv $added flow/lane/spares.tcl
puts [format "spares: %d cells added, each within %.2f um of its group's centre" [llength $added] $spread]
if {$spread > $spare_spread_limit} { error "a spare stands farther than $spare_spread_limit um from its group's centre" }
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# ROUTING
detailed_route -output_drc $stage_dir/violations.rpt
if {[check_antennas -report_file $stage_dir/antennas.rpt]} {
    error "antenna violations, see $stage_dir/antennas.rpt"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

source [file join [file dirname [info script]] .. common save.tcl]
if {[file size $stage_dir/violations.rpt]} { error "routing violations left, listed in $stage_dir/violations.rpt" }
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $stage_dir/$design.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $stage_dir/$design.spef
}

# REPORTS
report_stage $stage_dir
