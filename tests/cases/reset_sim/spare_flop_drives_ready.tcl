# fails: reset_unknown_outputs
# edits: tir_lane
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# A level without spares gets group 1 at the lane_ready port buffer, as the spare stage builds it.
set port [$block findBTerm lane_ready]
set ready [$port getNet]
set drivers [lmap pin [$ready getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
if {[llength $drivers] != 1} { error "lane_ready has [llength $drivers] drivers" }
set driver [lindex $drivers 0]
if {[$block findInst spare_g001_flop] eq "NULL"} {
    source flow/common/spares.tcl
    insert_spares [list [[$driver getInst] getLocation]]
}

# The spare XOR of group 1 takes over lane_ready, with the spare flop's output on its other
# input. The flop keeps its tied clock, so it never leaves the unknown state.
set flop [$block findInst spare_g001_flop]
set gate [$block findInst spare_g001_xor2]
set early [odb::dbNet_create $block case_lane_ready_early]
set held [odb::dbNet_create $block case_spare_flop_out]
foreach inst [list $flop $gate] { $inst setDoNotTouch 0 }
$driver disconnect
$driver connect $early
[$flop findITerm QN] connect $held
foreach {pin net} [list A $early B $held Y $ready] {
    [$gate findITerm $pin] disconnect
    [$gate findITerm $pin] connect $net
}
puts "lane_ready now from [$gate getName] of [[$driver getInst] getName] and [$flop getName]"
write_def $::env(CASE_OUT)
