# fails: reset_unknown_outputs
# edits: tir_top
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach view {fakeram_256x64 fakeregfile_128x64} { read_lef $platform/lef/$view.lef }
read_lef $::env(LANE_VIEWS)/tir_lane.lef
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# The acq_valid register loses its reset: an inverter feeds its own output back, so that it only
# holds its start value.
foreach inst [$block getInsts] {
    if {[string match {u_ofifo.acq_valid$*} [$inst getName]]} { set register $inst }
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] acq_valid_hold]
$inverter setLocation {*}[$register getLocation]
$inverter setPlacementStatus PLACED
set held [odb::dbNet_create $block acq_valid_held]
[$inverter findITerm A] connect [[$register findITerm QN] getNet]
[$inverter findITerm Y] connect $held
[$register findITerm D] disconnect
[$register findITerm D] connect $held
write_def $::env(CASE_OUT)
