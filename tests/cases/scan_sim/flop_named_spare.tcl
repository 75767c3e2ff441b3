# fails: scan_unchained_flops
# edits: tir_lane
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# The flop whose output reaches a scan input through the chain's buffers, with the pin on that
# output's net where the path starts.
proc chain_source {iterm} {
    set load $iterm
    while {1} {
        set net [$load getNet]
        if {$net eq "NULL"} { return {} }
        set drivers [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
        if {[llength $drivers] != 1} { return {} }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return [list $inst $load] }
        if {![string match BUF* $master]} { return {} }
        set load [$inst findITerm A]
    }
}

# CHAIN LINKS
set flops [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
    [lmap inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { set inst } else continue }]]
set previous [dict create]
set next [dict create]
foreach flop $flops {
    set source [chain_source [$flop findITerm SI]]
    if {![llength $source]} continue
    dict set previous $flop [lindex $source 0]
    dict set next [lindex $source 0] [list $flop [lindex $source 1]]
}

# The first functional flop by name with a flop on both sides of it leaves its chain: the pin
# that took its output now takes its own scan input.
set chosen {}
foreach flop $flops {
    if {[string match spare_* [$flop getName]]} continue
    if {[dict exists $previous $flop] && [dict exists $next $flop]} { set chosen $flop; break }
}
if {$chosen eq ""} { error "no flop of the lane has a flop on both sides in its chain" }
set flop $chosen
lassign [dict get $next $flop] following start
set scan_input [$flop findITerm SI]
set chain_net [$scan_input getNet]
$start disconnect
$start connect $chain_net
$scan_input disconnect
puts "[$flop getName] leaves its chain between [[dict get $previous $flop] getName] and [$following getName]"

# It then takes the name of group 1's spare flop, whose scan pins it shares where the group
# exists. The spare keeps a name of the pattern.
set spare [$block findInst spare_g001_flop]
if {$spare ne "NULL"} { $spare rename spare_g001_flop_kept }
set tie [$block findNet spare_g001_lo]
if {$tie ne "NULL"} {
    $scan_input connect $tie
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $tie
}
$flop rename spare_g001_flop
write_def $::env(CASE_OUT)
