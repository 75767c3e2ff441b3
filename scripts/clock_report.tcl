source [file join [file dirname [info script]] sta_load.tcl]
set out $::env(CHECK_OUT)

# LIMITS
# Insertion and skew in ps, by clock name pattern. The lane alone is held for its recovered
# clock, and core_clk only flat across both levels. The ring clock has no target.
set limits [dict get {
    tir_lane {
        lane_rclk   {350 80}
    }
    tir_top {
        core_clk    {595 100}
        lane_rclk*  {350 80}
        acq_clk     {350 80}
    }
} $level]

# SINKS
# Before the tree the clocks are propagated anyway, so that an unbuffered net is measured for
# what it is. A sink's latency is its rising arrival midway between early and late, as the
# sign-off port budgets count it. Macros and clock gates are no sinks.
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set figures [open $out/$level.$corner.tsv w]
set report [open $out/$level.$corner.txt w]
puts $figures "# $databases"
puts $report "corner $corner, $databases"
puts $report [format "%-12s %6s %10s %8s  %s" clock sinks insertion skew "latest sink"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set limit ""
    foreach {pattern values} $limits {
        if {[string match $pattern $clock]} { set limit $values; break }
    }
    if {$limit eq ""} continue
    set latest -inf
    set earliest inf
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction==output"] { sta::is_clock $output }]} continue
        set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        if {$latency > $latest} { set latest $latency; set last [get_full_name $pin] }
        set earliest [expr {min($earliest, $latency)}]
        incr count
    }
    if {!$count} { error "clock $clock reaches no register" }
    set skew [expr {$latest - $earliest}]
    lassign $limit max_insertion max_skew
    set name [regsub {_\d+$} $clock {}]
    figure $figures clock_insertion_$name "$corner $clock" $latest $max_insertion max ps
    figure $figures clock_skew_$name "$corner $clock" $skew $max_skew max ps
    puts $report [format "%-12s %6d %10.1f %8.1f  %s" $clock $count $latest $skew $last]
}

# A database without its trees passes no clock target, whatever its unbuffered nets give.
set missing [lmap name $levels { if {[source_field $name trees] ne "built"} { set name } else continue }]
figure $figures clock_trees "$corner, without a tree: [expr {[llength $missing] ? [join $missing] : {none}}]" \
    [llength $missing] 0 max levels
close $figures
close $report
