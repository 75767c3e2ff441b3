source [file join [file dirname [info script]] sta_load.tcl]
set out $::env(CHECK_OUT)

# WORST PATHS
set figures [open $out/$mode.$corner.tsv w]
puts $figures "# $databases, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
# A path end is freed by the next search, so each one's fields are read at once.
foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} { error "no $check paths in mode $mode at $corner" }
    set slack [get_property $worst slack]
    set clock [get_name [get_property $worst endpoint_clock]]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set failing 0
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
    set where [format "%s %s, %s, %d endpoints fail, total %.0f ps" $corner $clock $endpoint $failing $total]
    figure $figures flat_${check}_$mode $where $slack 0 min ps
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/$mode.$corner.$check.txt
}
close $figures
