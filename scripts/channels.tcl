set out $::env(CHECK_OUT)
set platform $::env(PLATFORM_DIR)
source flow/top/settings.tcl
set max_channel 10.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach view [concat $memory_lefs [list $lane_lef]] { read_lef $view }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# CHANNELS
# The strips of top area that border the lanes: between neighbouring lanes, from the outer
# lanes to the die's west and east edges, and under the lanes to the south edge.
set lanes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tir_lane"} continue
    list [[$inst getBBox] xMin] $inst
}]]
if {[llength $lanes] != 8} { error "[llength $lanes] lanes placed, not 8" }
set die [$block getDieArea]
set stage [file tail [file dirname $::env(CHECK_DEF)]]

set figures [open $out/channels.tsv w]
puts $figures "# tir_top $stage"
set previous ""
foreach item $lanes {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    if {$previous eq ""} {
        set where "west edge to [$inst getName]"
        set width [um [expr {[$box xMin] - [$die xMin]}]]
    } else {
        set where "[$previous getName] to [$inst getName]"
        set width [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    }
    puts $figures [join [list channel_width $where [format %.3f $width] $max_channel max um] \t]
    puts $figures [join [list channel_width "south edge to [$inst getName]" \
        [format %.3f [um [expr {[$box yMin] - [$die yMin]}]]] $max_channel max um] \t]
    set previous $inst
}
puts $figures [join [list channel_width "[$previous getName] to east edge" \
    [format %.3f [um [expr {[$die xMax] - [[$previous getBBox] xMax]}]]] $max_channel max um] \t]
close $figures
