# fails: clock_skew_lane_rclk
# edits: tir_lane
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# Eight receive registers take their recovered clock through six more buffers than the rest of
# the tree. Wires are removed, so that every net is estimated from the placement.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set registers [lmap inst [$block getInsts] {
    if {[regexp {^u_rx\.word\[[0-7]\]} [string map {\\ {}} [$inst getName]]]} { set inst } else continue
}]
set net [[[lindex $registers 0] findITerm CLK] getNet]
foreach stage {1 2 3 4 5 6} {
    set cell [odb::dbInst_create $block $buffer rclk_delay_$stage]
    $cell setLocation {*}[[lindex $registers 0] getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block rclk_delay_$stage]
    [$cell findITerm Y] connect $net
}
foreach register $registers {
    [$register findITerm CLK] disconnect
    [$register findITerm CLK] connect $net
}
write_def $::env(CASE_OUT)
