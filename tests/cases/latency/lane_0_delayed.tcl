# fails: latency_cycles
# edits: tir_top
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach view {fakeram_256x64 fakeregfile_128x64} { read_lef $platform/lef/$view.lef }
read_lef $::env(LANE_VIEWS)/tir_lane.lef
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# Every partial sum bit of lane 0 passes four more registers on its way into the top, which makes
# that lane's latency 12 cycles.
set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set clock [[$block findBTerm core_clk] getNet]
set lane [$block findInst u_lane_0]
foreach pin [$lane getITerms] {
    if {![string match {ps_data*} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set source [$pin getNet]
    set loads [lmap iterm [$source getITerms] { if {$iterm ne $pin} { set iterm } else continue }]
    set net $source
    foreach stage {1 2 3 4} {
        set register [odb::dbInst_create $block $flop "[$source getName]_stage_$stage"]
        $register setLocation {*}[$lane getLocation]
        $register setPlacementStatus PLACED
        [$register findITerm CLK] connect $clock
        [$register findITerm D] connect $net
        set net [odb::dbNet_create $block "[$source getName]_stage_$stage"]
        [$register findITerm QN] connect $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}
write_def $::env(CASE_OUT)
