source [file join [file dirname [info script]] sta_load.tcl]
set out $::env(CHECK_OUT)

# POINTERS
# Each Gray pointer register and the first stage of its synchronizer, by bit.
set pointers {
    tir_lane {
        write_gray {^u_ebuf\.write_gray\[(\d+)\]} {^u_ebuf\.u_write_gray_sync\.stage\[0\]\[(\d+)\]}
    }
    tir_top {
        write_gray {^u_ofifo\.write_gray\[(\d+)\]} {^u_ofifo\.u_write_ptr_sync\.stage\[0\]\[(\d+)\]}
        read_gray {^u_ofifo\.read_gray\[(\d+)\]} {^u_ofifo\.u_read_ptr_sync\.stage\[0\]\[(\d+)\]}
    }
}
set max_delay 470
set max_skew 120

# Registers whose plain name matches, by the bit that the pattern captures.
proc registers_by_bit {pattern} {
    set found [dict create]
    foreach cell [get_cells *] {
        set name [string map {\\ {}} [get_full_name $cell]]
        if {[regexp $pattern $name -> bit]} { dict set found $bit $cell }
    }
    return $found
}

proc pin_of {cell pin} { get_pins -of_objects $cell -filter "lib_pin_name==$pin" }

proc late {pin edge} { get_property $pin arrival_max_$edge }

# Ideal clocks arrive at zero, whatever the unbuffered net's delay.
proc clock_arrival {pin} { expr {$::clock_tree_built ? [late $pin rise] : 0.0} }

# MEASURE
# A bit's delay runs from its register's clock pin to the synchronizer's data pin, as the
# constraints bound it. Its arrival counts both clock arrivals, and the skew is the spread of
# arrivals over the pointer's bits, rising and falling, on late delays throughout.
sta::worst_slack_cmd max
set report [open $out/$level.$corner.txt w]
set figures [open $out/$level.$corner.tsv w]
puts $figures "# $databases"
puts $report "corner $corner, $databases, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $report "delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)"
puts $report [format "%-10s %3s %8s %8s %8s  %s" pointer bit delay rise fall "source -> first stage"]
foreach {name source_pattern sync_pattern} [dict get $pointers $level] {
    set sources [registers_by_bit $source_pattern]
    set syncs [registers_by_bit $sync_pattern]
    if {![dict size $sources] || [lsort [dict keys $sources]] ne [lsort [dict keys $syncs]]} {
        error "pointer $name: bits [dict keys $sources] against synchronizer bits [dict keys $syncs]"
    }
    set early inf
    set latest -inf
    foreach bit [lsort -integer [dict keys $sources]] {
        set source [dict get $sources $bit]
        set sync [dict get $syncs $bit]
        set launch [clock_arrival [pin_of $source CLK]]
        set capture [clock_arrival [pin_of $sync CLK]]
        set rise [late [pin_of $sync D] rise]
        set fall [late [pin_of $sync D] fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            error "pointer $name bit $bit: no arrival at [get_full_name $sync]"
        }
        set delay [expr {max($rise, $fall) - $launch}]
        set early [expr {min($early, min($rise, $fall) - $capture)}]
        set latest [expr {max($latest, max($rise, $fall) - $capture)}]
        puts $report [format "%-10s %3d %8.1f %8.1f %8.1f  %s -> %s" $name $bit $delay \
            [expr {$rise - $capture}] [expr {$fall - $capture}] [get_full_name $source] [get_full_name $sync]]
        figure $figures gray_delay_$level "$corner $name bit $bit" $delay $max_delay max ps
    }
    set skew [expr {$latest - $early}]
    puts $report [format "%-10s skew %.1f ps" $name $skew]
    figure $figures gray_skew_$level "$corner $name" $skew $max_skew max ps
}
close $report
close $figures
