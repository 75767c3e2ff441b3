# Worst and total negative slack of each clock over its capturing endpoints, for setup and hold
# in each mode at each corner.
proc report_mode_slacks {file} {
    set out [open $file w]
    puts $out [format "%-9s %-6s %-12s %10s %12s %9s" scene check clock wns_ps tns_ps failing]
    foreach mode {func shift} {
        set_mode $mode
        foreach scene [list ${mode}_ss ${mode}_ff] {
            foreach {check delay} {setup max hold min} {
                foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
                    set worst ""
                    set total 0.0
                    set failing 0
                    foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $scene \
                            -group_path_count 1000000 -endpoint_path_count 1] {
                        set slack [get_property $path slack]
                        if {$worst eq "" || $slack < $worst} { set worst $slack }
                        if {$slack < 0} {
                            set total [expr {$total + $slack}]
                            incr failing
                        }
                    }
                    if {$worst eq ""} { set worst nan } else { set worst [format %.1f $worst] }
                    puts $out [format "%-9s %-6s %-12s %10s %12.1f %9d" $scene $check $clock $worst $total $failing]
                }
            }
        }
    }
    close $out
}

# Latency and skew of each clock over the top's registers, the memories and the lanes'
# registers, whose part inside a lane comes from its timing view.
proc report_flat_clocks {file} {
    set out [open $file w]
    foreach mode {func shift} {
        set_mode $mode
        foreach scene [list ${mode}_ss ${mode}_ff] {
            puts $out "scene $scene"
            with_output_to_variable text [list report_clock_latency -include_internal_latency -scenes $scene -digits 1]
            puts $out $text
            with_output_to_variable text [list report_clock_skew -include_internal_latency -scenes $scene -digits 1]
            puts $out $text
        }
    }
    close $out
}

# Every report of a stage behind the clock tree.
proc report_top_stage {folder} {
    report_mode_slacks $folder/clock_slacks.txt
    report_flat_clocks $folder/flat_clocks.txt
    report_cells $folder/cells.txt
    foreach mode {func shift} {
        set_mode $mode
        foreach scene [list ${mode}_ss ${mode}_ff] {
            report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $folder/worst_setup_$scene.txt
            report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $folder/worst_hold_$scene.txt
        }
    }
    set_mode func
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.txt
}
