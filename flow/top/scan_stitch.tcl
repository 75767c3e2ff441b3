source [file join [file dirname [info script]] settings.tcl]
set from_stage global_place
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set stage scan_stitch

# ORDER BY LOCATION
# A clock's flops are cut into as many horizontal slices as it has chains. Each chain runs east
# along the lower half of its slice and back west along the upper half, so that both of its ends
# lie near the scan pins on the west edge, and the core_clk chain outputs, which functional mode
# times, stay short.
# A first synchronizer stage sorts with its second stage, right before it, so that no slice
# parts the two.
proc by_location {flops} {
    set keyed [lmap flop $flops {
        lassign [$flop getLocation] x y
        if {[first_stage $flop]} {
            set second [lindex [sink_registers [[$flop findITerm QN] getNet]] 0]
            list $flop $x [lindex [$second getLocation] 1] [$second getName] 0
        } else {
            list $flop $x $y [$flop getName] 1
        }
    }]
    lsort -integer -index 2 [lsort -index 3 [lsort -integer -index 4 $keyed]]
}
proc west_loop {placed} {
    set half [expr {[llength $placed] / 2}]
    set east [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    lmap item [concat $east $west] { lindex $item 0 }
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { dict lappend domains [clock_root $inst] $inst }
}
set clocks [lsort -unique [dict values $scan_chains]]
foreach clock [dict keys $domains] {
    if {$clock ni $clocks} { error "scan flops on clock '$clock' have no chain" }
}

# STITCH
# New port buffers start at their port, inside the core; legalization moves them onto a row.
proc place_at_port {inst port} {
    set block [ord::get_db_block]
    set pin [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$pin yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set port_buffer_master [[ord::get_db] findMaster $port_buffer]
set tie_cells {}
foreach clock $clocks {
    set indexes [lsort -integer [dict keys [dict filter $scan_chains value $clock]]]
    set placed [by_location [dict get $domains $clock]]
    set per_chain [expr {double([llength $placed]) / [llength $indexes]}]
    set first 0
    foreach index $indexes {
        set last [expr {round($per_chain * ([lsearch $indexes $index] + 1))}]
        if {[lindex $placed [expr {$last - 1}] 4] == 0} { incr last }
        set order [keep_synchronizers_together [west_loop [lrange $placed $first [expr {$last - 1}]]]]
        set first $last

        # A port buffer at each end, as at every other port.
        set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$index"]
        [$buffer findITerm A] connect [port_net "scan_in\[$index\]"]
        set net [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm Y] connect $net
        place_at_port $buffer "scan_in\[$index\]"
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [output_net $flop QN]
        }

        # The netlist ties the scan output low, through a port buffer or straight from a tie
        # cell. The chain's end takes the buffer's input, or a new port buffer.
        set port [$block findBTerm "scan_out\[$index\]"]
        set driver [net_driver [port_net "scan_out\[$index\]"]]
        if {$driver ne "NULL" && [single_input [$driver getInst]] ne "NULL"} {
            set input [single_input [$driver getInst]]
            lappend tie_cells [[net_driver [$input getNet]] getInst]
            $input disconnect
            $input connect $net
        } else {
            if {$driver ne "NULL"} { lappend tie_cells [$driver getInst] }
            $port disconnect
            set port_net [odb::dbNet_create $block "scan_out_$index"]
            $port connect $port_net
            set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
            place_at_port $buffer "scan_out\[$index\]"
        }
        puts [format "scan chain %d: %d flops on %s" $index [llength $order] $clock]
    }
}
foreach cell [lsort -unique $tie_cells] {
    if {![string match TIE* [[$cell getMaster] getName]]} { error "scan output driven by [$cell getName]" }
    set outputs [lmap iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $cell
    }
}
global_connect

# LANE CHAINS
# The netlist joins chain c of lane k to scan bit 6k + c, through nothing but buffers.
proc port_behind {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set input [single_input [$driver getInst]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
proc pin_behind {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set input [single_input [$driver getInst]]
        if {$input eq "NULL"} { return "[[$driver getInst] getName]/[[$driver getMTerm] getName]" }
        set net [$input getNet]
    }
    return ""
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tir_lane"} continue
    regexp {u_lane_(\d+)$} [$inst getName] -> lane
    for {set chain 0} {$chain < 6} {incr chain} {
        set bit [expr {6 * $lane + $chain}]
        if {[port_behind [[$inst findITerm "scan_in\[$chain\]"] getNet]] ne "scan_in\[$bit\]"} {
            error "lane $lane scan_in\[$chain\] is not driven from scan_in\[$bit\]"
        }
        if {[pin_behind [[$block findBTerm "scan_out\[$bit\]"] getNet]] ne "[$inst getName]/scan_out\[$chain\]"} {
            error "scan_out\[$bit\] is not driven from lane $lane scan_out\[$chain\]"
        }
    }
}
puts "lane chains: 48 joined to their ports"

source [file join [file dirname [info script]] .. common save.tcl]
