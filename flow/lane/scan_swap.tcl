source [file join [file dirname [info script]] settings.tcl]
set from_stage pdn
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set stage scan_swap

# SWAP
# The reset synchronizers keep their plain flops, because no scan flop has an asynchronous reset.
set swapped [swap_scan_flops $scan_swap]
puts "scan swap: $swapped flops"
global_connect

source [file join [file dirname [info script]] .. common save.tcl]
