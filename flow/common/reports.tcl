# Worst and total negative setup slack of each clock, over its capturing endpoints.
proc report_clock_slacks {file} {
    set out [open $file w]
    puts $out [format "%-12s %10s %12s %9s" clock wns_ps tns_ps failing]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set paths [find_timing_paths -path_delay max -to [get_clocks $clock] \
            -group_path_count 1000000 -endpoint_path_count 1]
        set worst ""
        set total 0.0
        set failing 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst eq ""} { set worst nan }
        puts $out [format "%-12s %10s %12.1f %9d" $clock $worst $total $failing]
    }
    close $out
}

# Cell counts and area, threshold shares and utilization of the core.
proc report_cells {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells 0
    set taps 0
    set area 0.0
    set tap_area 0.0
    set flavours [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
            incr taps
            set tap_area [expr {$tap_area + $size}]
            continue
        }
        incr cells
        set area [expr {$area + $size}]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    }
    set out [open $file w]
    puts $out [format "cells %d" $cells]
    puts $out [format "cell_area_um2 %.1f" $area]
    puts $out [format "taps %d" $taps]
    puts $out [format "core_area_um2 %.1f" $core_area]
    puts $out [format "utilization_pct %.2f" [expr {100.0 * ($area + $tap_area) / $core_area}]]
    dict for {flavour count} $flavours {
        puts $out [format "share_%svt_pct %.2f" [string tolower $flavour] [expr {100.0 * $count / max($cells, 1)}]]
    }
    close $out
}
