# Worst and total negative slack of each clock over its capturing endpoints, for setup and hold
# at every corner of the session.
proc report_clock_slacks {file} {
    set out [open $file w]
    puts $out [format "%-6s %-6s %-12s %10s %12s %9s" corner check clock wns_ps tns_ps failing]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach {check delay} {setup max hold min} {
            foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
                set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $scene \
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
                if {$worst eq ""} { set worst nan } else { set worst [format %.1f $worst] }
                puts $out [format "%-6s %-6s %-12s %10s %12.1f %9d" $scene $check $clock $worst $total $failing]
            }
        }
    }
    close $out
}

# Earliest and latest clock arrival at the registers of each clock, at every corner.
proc report_clock_trees {file} {
    set out [open $file w]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts $out "corner $scene"
        with_output_to_variable text [list report_clock_latency -scenes $scene -digits 1]
        puts $out $text
        with_output_to_variable text [list report_clock_skew -scenes $scene -digits 1]
        puts $out $text
    }
    close $out
}

# Every report of a stage behind the clock tree.
proc report_stage {folder} {
    report_clock_slacks $folder/clock_slacks.txt
    report_clock_trees $folder/clock_trees.txt
    report_cells $folder/cells.txt
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $folder/worst_setup_$scene.txt
        report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $folder/worst_hold_$scene.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.txt
}

# Cell counts and area, threshold shares and utilization of the core. Taps and fill are counted
# apart, and fill not in the utilization.
proc report_cells {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set counts [dict create cells 0 taps 0 fill 0]
    set areas [dict create cells 0.0 taps 0.0 fill 0.0]
    set flavours [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
            set kind taps
        } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            set kind fill
        } else {
            set kind cells
            if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $size}]
    }
    set cells [dict get $counts cells]
    set out [open $file w]
    puts $out [format "cells %d" $cells]
    puts $out [format "cell_area_um2 %.1f" [dict get $areas cells]]
    puts $out [format "taps %d" [dict get $counts taps]]
    puts $out [format "fill %d" [dict get $counts fill]]
    puts $out [format "core_area_um2 %.1f" $core_area]
    puts $out [format "utilization_pct %.2f" [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / $core_area}]]
    dict for {flavour count} $flavours {
        puts $out [format "share_%svt_pct %.2f" [string tolower $flavour] [expr {100.0 * $count / max($cells, 1)}]]
    }
    close $out
}
