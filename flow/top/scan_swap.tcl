source [file join [file dirname [info script]] settings.tcl]
set from_stage pdn
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set stage scan_swap

# SWAP
# The reset synchronizers keep their plain flops, because no scan flop has an asynchronous reset.
set swapped [swap_scan_flops $scan_swap]
puts "scan swap: $swapped flops"
global_connect

# Any other flop would stay out of the chains unseen.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![regexp {^(SDFH|DFFASRHQN|ICG)} [$master getName]]} {
        error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
}

source [file join [file dirname [info script]] .. common save.tcl]
