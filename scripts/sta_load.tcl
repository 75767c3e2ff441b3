set platform $::env(PLATFORM_DIR)
set views $::env(CHECK_VIEWS)
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set flat [expr {$level eq "tir_top" && [info exists ::env(CHECK_FLAT)] && $::env(CHECK_FLAT)}]
set levels [expr {$flat ? {tir_lane tir_top} : [list $level]}]

# LIBRARIES
# One corner a session, because the kit's SS and FF views differ in a few arcs, which a session
# with both corners would drop at one of them.
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
}
if {$level eq "tir_top"} {
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    if {!$flat} { read_liberty $::env(LANE_VIEWS)/tir_lane_[string tolower $corner].lib }
}

# NETLISTS AND PARASITICS
foreach name $levels { read_verilog $views/$name/netlist.v }
link_design $level
# Checks of the netlist alone skip the parasitics, which take most of a flat session's load.
if {![info exists ::env(CHECK_PARASITICS)] || $::env(CHECK_PARASITICS)} {
    read_spef $views/$level/parasitics.spef
    if {$flat} {
        foreach lane [get_cells u_lane_*] {
            read_spef -path [get_full_name $lane] $views/tir_lane/parasitics.spef
        }
    }
}

proc source_field {name field} {
    set file [open $::views/$name/source.txt]
    set text [read $file]
    close $file
    regexp -line "^$field (.*)\$" $text -> value
    return $value
}

set databases [join [lmap name $levels { format "%s %s" $name [source_field $name stage] }] ", "]
set ::clock_tree_built 1
foreach name $levels {
    if {[source_field $name trees] ne "built"} { set ::clock_tree_built 0 }
}

# CONSTRAINTS
# A speed grade has functional constraints of its own; shift mode is the same in every grade.
set sdc_dir constraints
if {$mode eq "func" && [info exists ::env(CHECK_FUNC_SDC_DIR)]} { set sdc_dir $::env(CHECK_FUNC_SDC_DIR) }
read_sdc $sdc_dir/$level.$mode.sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Flat, the lane's own crossing bounds apply to each copy, on that copy's recovered clock.
if {$flat} {
    set file [open $sdc_dir/tir_lane.$mode.sdc]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        if {![regexp {^set_(max_delay|false_path) .*get_clocks lane_rclk\M} $line]} continue
        foreach lane [get_cells u_lane_*] {
            regexp {\d+$} [get_full_name $lane] index
            eval [regsub -all {\mlane_rclk\M} $line lane_rclk_$index]
        }
    }
}

# FIGURES
# Rows of key, where, value, limit, bound (the value is at most or at least the limit) and
# unit, for the judge.
proc figure {file key where value limit bound unit} {
    puts $file [join [list $key $where [format %.1f $value] $limit $bound $unit] \t]
}
