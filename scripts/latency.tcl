source [file join [file dirname [info script]] sta_load.tcl]
set out $::env(CHECK_OUT)

# Latency is counted on the netlist: the register stages from a lane's deskewed sample (its
# deskew output register) to the first summed output register of the top that it reaches. Only
# flop data pins are followed, so scan and clock pins add no stage.
set start_pattern {^u_deskew\.sample\[\d+\]}
set end_pattern {^u_sum\.y\[\d+\]}
set max_cycles 11
set search_limit 16

proc plain_name {object} { string map {\\ {}} [get_full_name $object] }

proc data_pins {pins} {
    lmap pin $pins { if {[get_property $pin lib_pin_name] eq "D"} { set pin } else continue }
}

# Registers whose data pin a register of the set reaches through logic alone.
proc next_stage {cells} {
    set outputs [get_pins -of_objects $cells -filter "direction==output"]
    set reached [data_pins [get_fanout -from $outputs -endpoints_only -flat]]
    lsort -unique [lmap pin $reached { get_cells -of_objects $pin }]
}

# A register of the earlier stage that feeds the cell, for the report.
proc feeder {cell stage} {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name==D"]
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set source [get_cells -of_objects $start]
        if {[dict exists $stage $source]} { return $source }
    }
    return ""
}

set ends {}
foreach cell [get_cells *] {
    if {[regexp $end_pattern [plain_name $cell]]} { dict set ends $cell 1 }
}
if {![dict size $ends]} { error "no summed output registers match $end_pattern" }

set figures [open $out/latency.tsv w]
set report [open $out/latency.txt w]
puts $figures "# $databases"
puts $report "$databases: register stages from each lane's deskewed sample to the summed output"
foreach lane [lsort [lmap cell [get_cells u_lane_*] { get_full_name $cell }]] {
    set starts {}
    foreach cell [get_cells $lane/*] {
        set name [plain_name $cell]
        if {[regexp $start_pattern [string range $name [string length $lane/] end]]} {
            lappend starts $cell
        }
    }
    if {![llength $starts]} { error "no deskewed sample registers in $lane" }

    # STAGES
    # Breadth first: stage n holds the registers first reached after n clock edges.
    set seen [dict create]
    foreach cell $starts { dict set seen $cell 0 }
    set stages [list $starts]
    set frontier $starts
    set reached ""
    for {set cycles 1} {$cycles <= $search_limit && [llength $frontier]} {incr cycles} {
        set fresh {}
        foreach cell [next_stage $frontier] {
            if {[dict exists $seen $cell]} continue
            dict set seen $cell $cycles
            lappend fresh $cell
            if {$reached eq "" && [dict exists $ends $cell]} { set reached $cell }
        }
        lappend stages $fresh
        set frontier $fresh
        if {$reached ne ""} break
    }

    if {$reached eq ""} {
        figure $figures latency_cycles "$lane, no summed output within $search_limit stages" $search_limit $max_cycles max cycles
        puts $report "$lane: no summed output register within $search_limit stages"
        continue
    }
    figure $figures latency_cycles "$lane to [plain_name $reached]" $cycles $max_cycles max cycles
    puts $report "$lane: $cycles cycles"
    set path [list $reached]
    for {set stage [expr {$cycles - 1}]} {$stage >= 0} {incr stage -1} {
        set earlier [dict create]
        foreach cell [lindex $stages $stage] { dict set earlier $cell 1 }
        set path [linsert $path 0 [feeder [lindex $path 0] $earlier]]
    }
    set index 0
    foreach cell $path {
        puts $report [format "  %2d  %s" $index [plain_name $cell]]
        incr index
    }
}
close $figures
close $report
