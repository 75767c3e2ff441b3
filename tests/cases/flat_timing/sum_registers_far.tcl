# fails: flat_setup_func:-150
# edits: tir_top
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach view {fakeram_256x64 fakeregfile_128x64} { read_lef $platform/lef/$view.lef }
read_lef $::env(LANE_VIEWS)/tir_lane.lef
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# The sum's input registers for lane 7 go to the west end of the die, far from the lane's
# output registers. Wires are removed, so that every net is estimated from the placement.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[string match {u_sum.ps_in?7?*} [string map {\\ {}} [$inst getName]]]} {
        $inst setLocation [$core xMin] [lindex [$inst getLocation] 1]
    }
}
write_def $::env(CASE_OUT)
