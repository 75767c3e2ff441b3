set platform $::env(PLATFORM_DIR)

# TIMING VIEWS
# Behind placement every stage times both modes at the slow and the fast corner. The memories
# have a typical view only, which serves both corners under the derate that the constraints set.
# The lane's scan view keeps the checks of its chains' first flops, which its functional view
# ties off, so that hold repair sees the top's wires into the chains.
foreach corner {SS FF} {
    set views($corner) {}
    foreach vt $vts {
        lappend views($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {AO INVBUF OA SIMPLE} {
            # The kit ships two dates of some views; the older one matches the rest of the set.
            lappend views($corner) [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
    }
    lappend views($corner) $::env(LANE_VIEWS)/tir_lane_scan_[string tolower $corner].lib {*}$memory_libs
}
foreach view [lsort -unique [concat $views(SS) $views(FF)]] {
    read_liberty $view
}
set_dont_use $dont_use

# CHECKPOINT
read_db $::env(RESULTS_DIR)/$from_stage/$design.odb
source $platform/setRC.tcl
source $::env(ROUTER_SETTINGS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# MODES
# Behind the tree the constraints count port budgets from the registers' mean clock arrival, so
# a stage reads them again once it has parasitics. Functional mode leaves the scan enable free,
# so that hold repair sees the shift paths as well. Sign-off holds it by case analysis in each
# mode.
proc read_modes {} {
    foreach mode {func shift} {
        set_mode $mode
        read_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC)}]
        if {$mode eq "func"} {
            unset_case_analysis [get_ports scan_en]
        }
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
}
read_modes
foreach mode {func shift} {
    foreach corner {SS FF} {
        define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $views($corner)
    }
}
