proc is_register {inst} {
    expr {[string match {*DFF*} [[$inst getMaster] getName]] || [is_scan_flop $inst]}
}

proc is_scan_flop {inst} {
    string match {SDF*} [[$inst getMaster] getName]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The only signal input of a buffer or inverter, else NULL.
proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    if {[llength $inputs] == 1 && [llength [lmap iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set iterm } else continue }]] == 1} {
        return [lindex $inputs 0]
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Clock port that reaches a register, back through buffers, inverters and clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            set input [single_input $cell]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    return ""
}

# Register whose output reaches the net through buffers and inverters alone, else NULL.
proc source_register {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[is_register $cell]} { return $cell }
        set input [single_input $cell]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return NULL
}

# Registers whose data input the net reaches through buffers and inverters alone.
proc sink_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isOutputSignal]} continue
        if {[is_register $cell] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $cell
        } elseif {[single_input $cell] ne "NULL"} {
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend found {*}[sink_registers [$iterm getNet]]
                }
            }
        }
    }
    return $found
}

# A synchronizer's first stage is a register whose data come straight from a register of
# another clock.
proc first_stage {inst} {
    set source [source_register [[$inst findITerm D] getNet]]
    expr {$source ne "NULL" && [clock_root $source] ne [clock_root $inst]}
}

proc swap_scan_flops {table} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        foreach {plain scan} $table {
            if {![string match ${plain}_* $master]} continue
            set twin [$db findMaster [string map [list $plain $scan] $master]]
            set name [$inst getName]
            set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $twin $name]
            foreach pin {CLK D QN} net $nets {
                if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
            }
            [$inst findITerm SE] connect $enable
            incr swapped
        }
    }
    return $swapped
}

# Serpentine through the flops: down the west half in bands, up the east half.
proc serpentine {flops band} {
    set xs [lsort -real [lmap flop $flops { lindex [$flop getLocation] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set band [ord::microns_to_dbu $band]
    set order {}
    foreach half {west east} {
        set rows [dict create]
        foreach flop $flops {
            lassign [$flop getLocation] x y
            if {($half eq "west") != ($x < $middle)} continue
            dict lappend rows [expr {$y / $band}] [list $x $flop]
        }
        set bands [lsort -integer [dict keys $rows]]
        if {$half eq "west"} { set bands [lreverse $bands] }
        set eastward 1
        foreach key $bands {
            set row [lsort -integer -index 0 [dict get $rows $key]]
            if {!$eastward} { set row [lreverse $row] }
            lappend order {*}[lmap item $row { lindex $item 1 }]
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# Moves each synchronizer's first stage in front of its second stage, so that the first stage
# drives no other flop and never ends a chain.
proc keep_synchronizers_together {order} {
    set result $order
    foreach flop $order {
        if {![first_stage $flop]} continue
        set sinks [sink_registers [[$flop findITerm QN] getNet]]
        set second [lsearch -exact -inline $result [lindex $sinks 0]]
        if {[llength $sinks] != 1 || $second eq ""} {
            error "synchronizer stage [$flop getName] has no single second stage in its chain"
        }
        set result [lsearch -all -inline -not -exact $result $flop]
        set result [linsert $result [lsearch -exact $result $second] $flop]
    }
    return $result
}

# Moves each synchronizer's first stage into the strip of its second stage, where a strip edge
# falls between the two.
proc join_synchronizer_stages {strips} {
    set home [dict create]
    set number 0
    foreach members $strips {
        foreach flop $members { dict set home $flop $number }
        incr number
    }
    dict for {flop number} $home {
        if {![first_stage $flop]} continue
        set second [lindex [sink_registers [[$flop findITerm QN] getNet]] 0]
        if {[dict exists $home $second]} { dict set home $flop [dict get $home $second] }
    }
    set result [lrepeat [llength $strips] {}]
    dict for {flop number} $home { lset result $number [concat [lindex $result $number] [list $flop]] }
    return $result
}

# Chains by location. Flops of a clock with several chains are shared out in strips from west
# to east, then each chain runs down and back up its strip.
proc stitch_scan_chains {chains band} {
    set block [ord::get_db_block]
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} { dict lappend domains [clock_root $inst] $inst }
    }
    set clocks [lsort -unique [dict values $chains]]
    foreach clock [dict keys $domains] {
        if {$clock ni $clocks} { error "scan flops on clock '$clock' have no chain" }
    }

    set tie_cells {}
    foreach clock $clocks {
        set indexes [lsort -integer [lmap {index domain} $chains { if {$domain eq $clock} { set index } else continue }]]
        set flops [lsort -integer -index 0 [lmap flop [dict get $domains $clock] { list [lindex [$flop getLocation] 0] $flop }]]
        set per_chain [expr {double([llength $flops]) / [llength $indexes]}]
        set first 0
        set strips {}
        foreach index $indexes {
            set last [expr {round($per_chain * ([lsearch $indexes $index] + 1))}]
            lappend strips [lmap item [lrange $flops $first [expr {$last - 1}]] { lindex $item 1 }]
            set first $last
        }
        foreach index $indexes members [join_synchronizer_stages $strips] {
            set order [keep_synchronizers_together [serpentine $members $band]]

            set net [port_net "scan_in\[$index\]"]
            foreach flop $order {
                [$flop findITerm SI] connect $net
                set net [output_net $flop QN]
            }

            # The RTL ties the scan output low; its port buffer now takes the chain's end.
            set port [$block findBTerm "scan_out\[$index\]"]
            set driver [net_driver [$port getNet]]
            if {$driver ne "NULL" && [single_input [$driver getInst]] ne "NULL"} {
                set input [single_input [$driver getInst]]
                set tie [net_driver [$input getNet]]
                if {$tie ne "NULL"} { lappend tie_cells [$tie getInst] }
                $input disconnect
                $input connect $net
            } else {
                if {$driver ne "NULL"} { lappend tie_cells [$driver getInst] }
                $port disconnect
                $port connect $net
            }
            puts [format "scan chain %d: %d flops on %s" $index [llength $order] $clock]
        }
    }

    foreach cell [lsort -unique $tie_cells] {
        if {![string match TIE* [[$cell getMaster] getName]]} continue
        set net [[lindex [lmap iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            odb::dbInst_destroy $cell
        }
    }
}
