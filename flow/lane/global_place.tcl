source [file join [file dirname [info script]] settings.tcl]
set from_stage scan_swap
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common regions.tcl]
set stage global_place

# CHECKS
check_supplies
check_macros

# FENCES
# The lane_rclk registers sit along the PHY edge, which keeps their clock tree short, and the
# partial-sum output registers under the ps_data pins.
set block [ord::get_db_block]
set recovered {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && [clock_root $inst] eq "lane_rclk"} { lappend recovered $inst }
}
fence_band recovered_clock south $recovered $fence_density

set outputs {}
foreach port [$block getBTerms] {
    if {[string match {ps_data*} [$port getName]]} { lappend outputs [source_register [$port getNet]] }
}
fence_band partial_sums north [lsort -unique $outputs] $fence_density

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

source [file join [file dirname [info script]] .. common save.tcl]
