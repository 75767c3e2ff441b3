set platform $::env(PLATFORM_DIR)
set stage_dir $::env(RESULTS_DIR)/splice
file mkdir $stage_dir

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view [list $::env(LANE_VIEWS)/tir_lane.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
    read_lef $view
}
read_def $stage_dir/tir_top.def
set block [ord::get_db_block]

# SPARES
# DEF carries no don't-touch, so the spares that stay unused get theirs back here.
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list ${group}_hi ${group}_lo])} { set unused 0 }
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} { set unused 0 }
    }
    if {$unused} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "metal: $kept spare and tie cells keep their don't-touch"
write_db $stage_dir/tir_top.odb
