source [file join [file dirname [info script]] settings.tcl]
set from_stage start
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] reports.tcl]
set stage final
set stage_dir $::env(RESULTS_DIR)/$stage
file mkdir $stage_dir
source $::env(ECO_PATCH)

set db [ord::get_db]
set eco_hold_margin 5                 ;# ps; the frozen layout keeps what it had
set frozen [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set frozen [$inst getName] [$inst getLocation] }
}

# Cells of the frozen layout that stand elsewhere than at the start, after the named step
proc report_moved {step} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::frozen $name] || [string match FILLER* $name]} continue
        if {[$inst getLocation] ne [dict get $::frozen $name]} { lappend moved $name }
    }
    puts "eco: after $step, [llength $moved] cells of the frozen layout have moved [lrange $moved 0 4]"
    return [llength $moved]
}
remove_fillers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -start_incremental

# PATCH NETS
# A net of the new netlist becomes an ECO net. A source pin of a register, memory or lane, or an
# input port, is taken where the frozen layout has it.
proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet "eco_net$name"]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block "eco_net$name"] }
            return $net
        }
        port { return [port_source $name] }
        layout {
            foreach candidate [list $name [escaped $name]] {
                set net [$block findNet $candidate]
                if {$net ne "NULL"} { return $net }
            }
            error "the patch reads net $name, which the layout lacks"
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "the patch reads $name/$pin, which the layout lacks" }
            return [output_net $inst $pin]
        }
    }
    error "unknown source $reference"
}

# Logic reads an input port behind the port's own buffer, as every other load does.
proc port_source {name} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
            return [output_net $cell Y]
        }
    }
    return $net
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# OLD CONES
# Each changed endpoint lets go of its old driver. What is then left without a load is swept
# below, once the new cones hold what they still share.
set released {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { lappend released [[$iterm getNet] getName] }
    $iterm disconnect
}

# NEW CELLS
# New registers come first, since the new gates read them. They are scan flops, like every
# other, and take their clock and scan enable from the nearest ungated register of their clock
# once they are placed.
set added {}
set new_registers {}
foreach register $eco_registers {
    lassign $register name master pins
    set scan [string map $scan_swap [regsub {_ASAP7.*} $master {}]][regsub {^[^_]*} $master {}]
    set inst [odb::dbInst_create $block [$db findMaster $scan] [escaped $name]]
    foreach {pin reference} $pins {
        if {$pin eq "CLK"} {
            dict set register_clock $inst [lindex $reference 1]
            continue
        }
        [$inst findITerm $pin] connect [eco_net $reference]
    }
    lappend added $inst
    lappend new_registers $inst
}

foreach gate $eco_gates {
    lassign $gate name master pins
    set master [$db findMaster $master]
    if {$master eq "NULL"} { error "no cell [lindex $gate 1]" }
    set inst [odb::dbInst_create $block $master "eco[string trim $name _]"]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
    lappend added $inst
}

foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference
    [[$block findInst $name] findITerm $pin] connect [eco_net $reference]
}
if {[llength $eco_ports]} { error "the patch changes output ports, which this stage does not handle" }

# DEAD LOGIC
# Gates whose outputs no longer reach anything go, back to registers, memories, lanes and ports.
proc has_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}
set removed [dict create]
set pending $released
while {[llength $pending]} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [has_load $net]} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register $inst] || [string match ICG* [$master getName]]} continue
        set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue }]
        if {[llength [lmap iterm $outputs { if {[has_load [$iterm getNet]]} { set iterm } else continue }]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [[$iterm getNet] getName] }
        }
        dict set removed [$inst getName] 1
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
puts "eco: [llength $eco_endpoints] endpoints changed, [llength $added] cells added, [dict size $removed] removed"

# PLACEMENT
# Each new cell starts at the mean place of the cells that it connects with, repeated so that a
# cone settles between its sources and its register. Clock, reset and other wide nets do not pull.
proc pin_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# The count and the sticky bit sit by the ring node's read multiplexer, whose output registers
# are core_data. The sum's flags settle by the adders that feed them, and the pipeline register of
# the word's flag between the two.
set anchors {
    u_ring.clip_count*      u_ring.u_node.core_data*
    u_ring.clip_clear*      u_ring.u_node.core_data*
    u_ring.output_clipped*  u_ring.u_node.core_data*
}
proc centroid {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]] || ![dict exists $::frozen [$inst getName]]} continue
        lassign [pin_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { error "no cell of the layout matches $pattern" }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}
set moving [dict create]
foreach inst $added { dict set moving $inst 1 }
set position [dict create]
set anchored [dict create]
foreach inst $new_registers {
    foreach {pattern anchor} $anchors {
        if {[string match $pattern [$inst getName]]} {
            dict set anchored $inst [centroid $anchor]
        }
    }
}
foreach inst $added {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > 24} continue
        lappend neighbours $net
    }
    dict set links $inst $neighbours
    dict set position $inst {0 0}
}
dict for {inst place} $anchored {
    dict set position $inst $place
    dict unset moving $inst
}
for {set round 1} {$round <= 50} {incr round} {
    foreach inst $added {
        if {[dict exists $anchored $inst]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach net [dict get $links $inst] {
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst} continue
                if {[dict exists $moving $other]} {
                    if {$round == 1} continue
                    lassign [dict get $position $other] x y
                } else {
                    lassign [pin_center $other] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set position $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] }
    }
}
foreach inst $added {
    lassign [dict get $position $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Every cell of the frozen layout stays where it is, locked while new cells are placed and
# repaired: repair makes room for its buffers by moving neighbours, whatever their don't-touch.
proc lock_frozen_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::frozen [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}
lock_frozen_cells LOCKED
detailed_placement
report_moved "the first legalization"

# CLOCK AND SCAN
# A new register takes the clock net and the scan enable net of the nearest register of its
# clock that no clock gate drives, and joins that register's chain right after it. A first
# synchronizer stage is never the one it follows, so that no chain parts a synchronizer.
proc gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} { return 1 }
        set input [single_input $cell]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}
# The scan input that a flop's output reaches, through the hold buffers of the chain.
proc chain_successor {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {![is_register $cell] && [single_input $cell] ne "NULL"} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_successor [$output getNet]]
                }
            }
        }
    }
    return $found
}
set candidates [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || ![dict exists $frozen [$inst getName]]} continue
    if {[gated $inst] || [first_stage $inst]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    dict lappend candidates [clock_root $inst] $inst
}
foreach inst $new_registers {
    set clock [dict get $register_clock $inst]
    lassign [pin_center $inst] x y
    set ranked [lsort -integer -index 1 [lmap other [dict get $candidates $clock] {
        lassign [pin_center $other] ox oy
        list $other [expr {abs($ox - $x) + abs($oy - $y)}]
    }]]
    foreach pair $ranked {
        lassign $pair nearest best
        set next [chain_successor [output_net $nearest QN]]
        if {[llength $next] == 1} break
    }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]

    set next [lindex $next 0]
    set chain [$next getNet]
    $next disconnect
    [$inst findITerm SI] connect $chain
    $next connect [output_net $inst QN]
    puts [format "eco: %s on the chain after %s, %.1f um away" [$inst getName] [$nearest getName] \
        [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# REPAIR
# Repair may size and buffer the new cells and the nets that they touch, and nothing else, so
# that the frozen layout keeps its timing and its wires.
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
read_modes
set new_nets [dict create]
foreach endpoint $eco_endpoints {
    set net [[[$block findInst [lindex $endpoint 0]] findITerm [lindex $endpoint 1]] getNet]
    dict set new_nets [$net getName] 1
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set new_nets [[$iterm getNet] getName] 1 }
    }
}
set held_cells [lmap inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]]} continue
    set inst
}]
set held_nets [lmap net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $new_nets [$net getName]] && [$net getSigType] ne "CLOCK"} continue
    set net
}]
foreach inst $held_cells { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }
puts "eco: repair may change [dict size $new_nets] nets; [llength $held_cells] cells and [llength $held_nets] nets are held"
global_route -start_incremental
repair_design
report_moved "repair_design"
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
report_moved "repair_timing"
detailed_placement
check_placement
if {[report_moved "the second legalization"]} { error "cells of the frozen layout have moved" }
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
lock_frozen_cells PLACED
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt

# ROUTING
detailed_route -output_drc $stage_dir/violations.rpt -droute_end_iter 64
detailed_route -check_only
if {[check_antennas -report_file $stage_dir/antennas.rpt]} {
    error "antenna violations, see $stage_dir/antennas.rpt"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

source [file join [file dirname [info script]] .. common save.tcl]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $stage_dir/$design.v

set out [open $stage_dir/removed.txt w]
puts $out [join [lsort [dict keys $removed]] \n]
close $out

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $stage_dir/$design.spef
}
read_modes

# REPORTS
report_top_stage $stage_dir
