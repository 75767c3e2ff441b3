# fails: channel_width
# edits: tir_top
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach view {fakeram_256x64 fakeregfile_128x64} { read_lef $platform/lef/$view.lef }
read_lef $::env(LANE_VIEWS)/tir_lane.lef
read_def $::env(CASE_DEF)

# Lane 4 moves 5 um east, which widens the channel between lanes 3 and 4 past 10 um.
set lane [[ord::get_db_block] findInst u_lane_4]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
write_def $::env(CASE_OUT)
