source [file join [file dirname [info script]] .. flow common scan.tcl]

# TARGETS
# The specification's floorplan and scan targets, by level.
set targets {
    tir_lane {
        aspect_ratio 2.2
        aspect_tolerance 0.1
        utilization 62.0
        utilization_tolerance 2.0
        pin_layer M5
        sides {
            south {lane_rclk rst_lane_n rx_data* rx_valid rx_marker}
            north *
        }
        macros {}
        halo 0
        chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 lane_rclk 5 ring_clk}
        chain_length 1000
        tap_distance 30
        slvt_share 32.0
        clock_bands {lane_rclk {0.0 0.10}}
        port_register_bands {ps_data* {0.9 1.0} rx_* {0.0 0.10}}
    }
}

set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} { error "no targets for level $level" }
set target [dict get $targets $level]
source $::env(CHECK_SETTINGS)

set limits [open $::env(CHECK_LIMITS)]
set text [read $limits]
close $limits
regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} $text -> top_layer
regexp -line {^\s*top_supply_layer\s*=\s*"([^"]+)"} $text -> top_supply_layer

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}
proc um {value} { ord::dbu_to_microns $value }
proc layer_number {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
verdict outline [expr {abs($ratio - [dict get $target aspect_ratio]) <= [dict get $target aspect_tolerance]}] \
    [format "die %.3f x %.3f um, height over width %.2f" [um [$die dx]] [um [$die dy]] $ratio]
verdict settings [expr {$aspect_ratio == [dict get $target aspect_ratio] && $core_utilization == [dict get $target utilization]}] \
    "aspect $aspect_ratio, utilization $core_utilization %"

# PLACEMENT AND UTILIZATION
set area 0.0
set unplaced {}
set outside {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match TAPCELL* [$master getName]]} { lappend taps $inst } else { lappend cells $inst }
}
verdict placed [expr {![llength $unplaced] && ![llength $outside]}] \
    "[llength $unplaced] cells unplaced, [llength $outside] outside the core [lrange [concat $unplaced $outside] 0 4]"
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
verdict utilization [expr {abs($utilization - [dict get $target utilization]) <= [dict get $target utilization_tolerance]}] \
    [format "%.2f %% of the core (cells and taps)" $utilization]

set slvt [llength [lmap cell $cells { if {[string match *_SL [[$cell getMaster] getName]]} { set cell } else continue }]]
set share [expr {100.0 * $slvt / max([llength $cells], 1)}]
verdict slvt [expr {$share <= [dict get $target slvt_share]}] [format "%.1f %% of %d cells" $share [llength $cells]]

# TAPS
# Each cell's centre within the kit's distance of a tap in the row that holds the centre, which also
# holds for a global placement off the rows.
set row_height [[lindex $taps 0] getMaster]
set row_height [$row_height getHeight]
set rows [dict create]
foreach tap $taps {
    lassign [$tap getLocation] x y
    dict lappend rows [expr {($y - [$core yMin]) / $row_height}] [expr {$x + [[$tap getMaster] getWidth] / 2}]
}
set limit [ord::microns_to_dbu [dict get $target tap_distance]]
set far {}
foreach cell $cells {
    set box [$cell getBBox]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest inf
    if {[dict exists $rows $row]} {
        foreach tap [dict get $rows $row] { set nearest [expr {min($nearest, abs($tap - $centre))}] }
    }
    if {$nearest > $limit} { lappend far [$cell getName] }
}
verdict taps [expr {![llength $far]}] "[llength $taps] taps, [llength $far] cells over [dict get $target tap_distance] um from a tap in their row"

# KEEP-OUTS
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach cell $cells {
        set box [$cell getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            lappend blocked [$cell getName]
        }
    }
}
set halo [ord::microns_to_dbu [dict get $target halo]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set area [$inst getBBox]
    foreach cell $cells {
        set box [$cell getBBox]
        if {[$box xMin] < [$area xMax] + $halo && [$box xMax] > [$area xMin] - $halo &&
            [$box yMin] < [$area yMax] + $halo && [$box yMax] > [$area yMin] - $halo} {
            lappend blocked [$cell getName]
        }
    }
}
verdict keepouts [expr {![llength $blocked]}] "[llength [$block getBlockages]] blockages, [llength $blocked] cells inside a blockage or halo"

# REGIONS
# Registers of a clock, and registers at ports, within a band of the core height (shares from the
# south edge).
proc in_band {inst band} {
    set core [[ord::get_db_block] getCoreArea]
    set share [expr {double([lindex [$inst getLocation] 1] - [$core yMin]) / [$core dy]}]
    expr {$share >= [lindex $band 0] && $share <= [lindex $band 1]}
}
set outside {}
set counted 0
foreach {clock band} [dict get $target clock_bands] {
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [clock_root $inst] ne $clock} continue
        incr counted
        if {![in_band $inst $band]} { lappend outside [$inst getName] }
    }
}
foreach {pattern band} [dict get $target port_register_bands] {
    foreach port [$block getBTerms] {
        if {![string match $pattern [$port getName]] || [$port getNet] eq "NULL"} continue
        if {[$port getIoType] eq "OUTPUT"} {
            set registers [list [source_register [$port getNet]]]
        } else {
            set registers [sink_registers [$port getNet]]
        }
        foreach inst $registers {
            if {$inst eq "NULL"} continue
            incr counted
            if {![in_band $inst $band]} { lappend outside [$inst getName] }
        }
    }
}
verdict regions [expr {![llength $outside]}] "$counted registers held to bands, [llength $outside] outside: [lrange $outside 0 4]"

# MACROS
set wrong {}
set found 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr found
    set expected ""
    foreach {pattern orient} [dict get $target macros] {
        if {[string match $pattern [$inst getName]]} { set expected $orient; break }
    }
    if {$expected eq "" || [$inst getOrient] ne $expected || ![$inst isFixed]} {
        lappend wrong "[$inst getName]:[$inst getOrient]"
    }
}
verdict macros [expr {![llength $wrong]}] "$found macros, wrong or not fixed: [lrange $wrong 0 7]"

# PINS
set wrong {}
set signal_pins 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set kind [$port getSigType]
    set pins [$port getBPins]
    if {$kind in {POWER GROUND}} continue
    incr signal_pins
    set side ""
    foreach {edge patterns} [dict get $target sides] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set side $edge; break }
        }
        if {$side ne ""} break
    }
    if {![llength $pins]} { lappend wrong "$name:unplaced"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set at [switch $side {
                north { expr {[$box yMax] == [$die yMax]} }
                south { expr {[$box yMin] == [$die yMin]} }
                east  { expr {[$box xMax] == [$die xMax]} }
                west  { expr {[$box xMin] == [$die xMin]} }
                default { expr 0 }
            }]
            if {!$at || $layer ne [dict get $target pin_layer]} { lappend wrong "$name:$layer" }
        }
    }
}
verdict pins [expr {![llength $wrong] && $pin_layer eq [dict get $target pin_layer]}] \
    "$signal_pins signal pins, off their edge or layer: [lrange $wrong 0 7]"

# SUPPLY PINS
set wrong {}
set supply_pins 0
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            incr supply_pins
            if {[[$box getTechLayer] getName] ne $top_supply_layer} { lappend wrong [$port getName] }
        }
    }
}
verdict supply_pins [expr {$supply_pins > 0 && ![llength $wrong] && $supply_layer eq $top_supply_layer}] \
    "$supply_pins supply pin shapes, [llength $wrong] off $top_supply_layer"

# ROUTING LAYERS
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getTopLayer] : [$via getTopLayer]}]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number $top_supply_layer]} {
                lappend high [$net getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach {layer_name} [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
            if {[layer_number $layer_name] > [layer_number $top_layer]} { lappend high [$net getName] }
        }
    }
}
verdict routing [expr {$max_routing_layer eq $top_layer && [layer_number $min_routing_layer] >= 1 && ![llength $high]}] \
    "settings $min_routing_layer to $max_routing_layer, limit $top_layer; nets above it: [lrange [lsort -unique $high] 0 4]"

# SCAN CHAINS
set scan_flops [lmap inst [$block getInsts] { if {[is_scan_flop $inst]} { set inst } else continue }]
set plain [lmap inst [$block getInsts] {
    if {[is_register $inst] && ![is_scan_flop $inst] && [$inst findITerm RESETN] eq "NULL"} { $inst getName } else continue
}]
verdict scan_swap [expr {![llength $plain]}] "[llength $scan_flops] scan flops, [llength $plain] plain flops without a reset: [lrange $plain 0 4]"

set enable [[$block findBTerm scan_en] getNet]
set loose {}
foreach flop $scan_flops {
    set net [[$flop findITerm SE] getNet]
    set inversions 0
    while {$net ne "NULL" && $net ne $enable} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [single_input [$driver getInst]] eq "NULL"} { set net NULL; break }
        if {[string match INV* [[[$driver getInst] getMaster] getName]]} { incr inversions }
        set net [[single_input [$driver getInst]] getNet]
    }
    if {$net eq "NULL" || $inversions % 2} { lappend loose [$flop getName] }
}
verdict scan_enable [expr {![llength $loose]}] "[llength $loose] scan flops whose enable is not scan_en: [lrange $loose 0 4]"

# Whether a net reaches another through at most depth buffers or inverters.
proc reaches {net goal depth} {
    if {$net eq $goal} { return 1 }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [single_input $cell] eq "NULL"} continue
        foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $goal [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Follows one chain from its input port: each flop's output feeds the scan input of the next.
proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    # past the port buffer, if there is one
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [single_input $cell] ne "NULL" && ![is_register $cell]} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set net [$output getNet] }
            }
        }
    }
    set out [[$block findBTerm "scan_out\[$index\]"] getNet]
    set chain {}
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $cell]} { lappend next $cell }
        }
        if {[llength $next] > 1} { return [list $chain "forks at [$net getName]"] }
        if {![llength $next]} {
            if {[reaches $net $out 4]} { return [list $chain ""] }
            return [list $chain "does not reach scan_out\[$index\]"]
        }
        set flop [lindex $next 0]
        if {$flop in $chain} { return [list $chain "loops at [$flop getName]"] }
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} { return [list $chain "ends open at [$flop getName]"] }
    }
}

set stitched {}
foreach {index clock} [dict get $target chains] {
    lassign [trace_chain $index] chain fault
    set clocks [lsort -unique [lmap flop $chain { clock_root $flop }]]
    set last [lindex $chain end]
    set problems {}
    if {$fault ne ""} { lappend problems $fault }
    if {$clocks ne [list $clock]} { lappend problems "clocks $clocks" }
    if {[llength $chain] > [dict get $target chain_length]} { lappend problems "too long" }
    if {$last ne "" && [first_stage $last]} { lappend problems "ends on synchronizer stage [$last getName]" }
    for {set i 0} {$i < [llength $chain] - 1} {incr i} {
        set flop [lindex $chain $i]
        if {[first_stage $flop] && [lindex $chain $i+1] ni [sink_registers [[$flop findITerm QN] getNet]]} {
            lappend problems "synchronizer stage [$flop getName] feeds another flop"
        }
    }
    lappend stitched {*}$chain
    verdict chain_$index [expr {![llength $problems]}] "[llength $chain] flops on $clock [join $problems {, }]"
}
set missing [expr {[llength $scan_flops] - [llength [lsort -unique $stitched]]}]
verdict chains [expr {$missing == 0 && [llength $stitched] == [llength [lsort -unique $stitched]]}] \
    "[dict size [dict get $target chains]] chains, $missing scan flops in no chain"

puts [expr {$failures ? "CHECK FAIL: $failures items" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
