set platform $::env(PLATFORM_DIR)
set edit_dir $::env(RESULTS_DIR)/edit
set stage_dir $::env(RESULTS_DIR)/route
file mkdir $stage_dir

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view [list $::env(LANE_VIEWS)/tir_lane.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
    read_lef $view
}
read_def $edit_dir/tir_top.def
set block [ord::get_db_block]

set in [open $edit_dir/fix_nets.txt]
set fix_nets [split [string trim [read $in]] \n]
close $in

# HELD WIRING
# Every routed net but the fix's becomes special wiring, shape for shape, which the router keeps
# clear of and never moves.
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $fix_nets} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal: $held nets held as fixed wiring, [llength $fix_nets] to route"

# ROUTING
# The global route of the edit session, for the nets to route alone. Wires start at M2, as in
# the rest of the layout: the router's rules lack V0, so a wire of its own on M1 can break the
# kit's rules about V0 under a pin.
set in [open $edit_dir/fix.guide]
set out [open $stage_dir/fix.guide w]
set keep 0
foreach line [split [read $in] \n] {
    if {[llength $line] == 1 && $line ne "(" && $line ne ")"} { set keep [expr {$line in $fix_nets}] }
    if {$keep} { puts $out $line }
}
close $in
close $out
read_guides $stage_dir/fix.guide
detailed_route -output_drc $stage_dir/violations.rpt -droute_end_iter 64 -bottom_routing_layer M2 -top_routing_layer M5
if {[file size $stage_dir/violations.rpt]} { error "routing violations left, listed in $stage_dir/violations.rpt" }
write_def $stage_dir/tir_top.def
