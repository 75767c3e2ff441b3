# Every supply pin of every cell on a supply net.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins unconnected: [lrange $open 0 9]" }
}

# Every macro placed and fixed inside the core, on the manufacturing grid, clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    set illegal {}
    foreach macro $macros {
        set box [$macro getBBox]
        lassign [$macro getLocation] x y
        if {![$macro isFixed] || $x % $grid || $y % $grid ||
            [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend illegal [$macro getName]
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set area [$other getBBox]
            if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
                lappend illegal [$macro getName]
            }
        }
    }
    if {[llength $illegal]} { error "illegal macros: [lsort -unique $illegal]" }
}
