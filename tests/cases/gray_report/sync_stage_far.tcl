# fails: gray_skew_tir_lane
# edits: tir_lane
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# The first synchronizer stage of bit 2 goes to the far corner of the lane, away from its pointer
# register. Wires are removed, so that every net is estimated from the placement.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq {u_ebuf.u_write_gray_sync.stage[0][2]$_DFF_P_}} {
        $inst setLocation [$core xMax] [$core yMax]
    }
}
write_def $::env(CASE_OUT)
