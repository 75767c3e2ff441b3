# Worst setup slack of every endpoint at SS, with its start point and both clocks, for the budget
# by path class (scripts/class_budget.py). One level a session, from its routed netlist and its
# parasitics, with the clocks propagated as in sign-off.
set platform $::env(PLATFORM_DIR)
set level $::env(CLASS_LEVEL)
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    }
}
if {$level eq "tir_top"} {
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $::env(CLASS_LANE_LIB)
}
read_verilog $::env(CLASS_NETLIST)
link_design $level
read_spef $::env(CLASS_SPEF)
# The port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
set out [open $::env(CLASS_OUT) w]
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $paths] == 0} { error "no timed paths" }
foreach path $paths {
    if {[catch {get_name [get_property $path startpoint_clock]} start_clock]} { set start_clock - }
    if {[catch {get_name [get_property $path endpoint_clock]} end_clock]} { set end_clock - }
    puts $out [join [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $start_clock $end_clock] \t]
}
close $out
