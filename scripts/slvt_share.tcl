source [file join [file dirname [info script]] sta_load.tcl]
set out $::env(CHECK_OUT)
set max_share 32.0

# SHARES
# Logic cells by threshold flavour, each lane copy counted. The netlists hold no taps, fillers or
# decaps.
proc flavours {cells} {
    set counts [dict create R 0 L 0 SL 0]
    foreach cell $cells {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

set lanes [get_cells u_lane_*]
set lane [flavours [get_cells [get_full_name [lindex $lanes 0]]/*]]
set top [flavours [lmap cell [get_cells *] { if {[get_property $cell is_hierarchical]} continue; set cell }]]
set all [dict map {flavour count} $top { expr {$count + [llength $lanes] * [dict get $lane $flavour]} }]

set figures [open $out/slvt.tsv w]
puts $figures "# $databases"
foreach {name counts} [list tir_lane $lane tir_top $top "whole die" $all] {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    figure $figures slvt_share "$name, [dict get $counts SL] of $total cells" $share $max_share max %
}
close $figures
