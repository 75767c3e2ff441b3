# SPARE GROUP
# Suffix, cell, and the tie cell that holds its inputs. NOR-type inputs go high and every other
# input low, which turns each cell's series stack off.
set spare_group {
    flop  SDFHx1_ASAP7_75t_R  lo
    nand3 NAND3x1_ASAP7_75t_R lo
    nor3  NOR3x1_ASAP7_75t_R  hi
    xor2  XOR2x2_ASAP7_75t_R  lo
    aoi22 AOI22x1_ASAP7_75t_R lo
    oai22 OAI22x1_ASAP7_75t_R hi
    ao22  AO22x1_ASAP7_75t_R  lo
    aoi21 AOI21x1_ASAP7_75t_R lo
    oai21 OAI21x1_ASAP7_75t_R hi
    nand2 NAND2x1_ASAP7_75t_R lo
    nor2  NOR2x1_ASAP7_75t_R  hi
    buf   BUFx2_ASAP7_75t_R   lo
    inv2  INVx2_ASAP7_75t_R   lo
    inv_a INVx1_ASAP7_75t_R   lo
    inv_b INVx1_ASAP7_75t_R   lo
    tiehi TIEHIx1_ASAP7_75t_R {}
    tielo TIELOx1_ASAP7_75t_R {}
}
set spare_spread_limit 3.0            ;# um, from a group's centre to each of its cells

proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }

# GRID
# scripts/spare_sites.py puts the checkerboard's points on the free sites of the start database:
# each line holds a group's centre and its grid point, in um.
proc spare_points {file} {
    set points {}
    set in [open $file]
    foreach line [split [string trim [read $in]] \n] {
        lassign $line x y grid_x grid_y
        lappend points [list [dbu $x] [dbu $y]]
    }
    close $in
    puts "spares: [llength $points] groups from $file"
    return $points
}

# INSERTION
# Each group's cells start at its point, largest first, and the detailed placer moves them to
# the nearest free sites while every other cell is locked. The kinds in skip are left out.
# Returns the new cells.
proc insert_spares {points {skip {}}} {
    global spare_group
    set block [ord::get_db_block]
    set db [ord::get_db]
    set added {}
    set group 0
    foreach point $points {
        incr group
        set prefix [format "spare_g%03d" $group]
        set members {}
        set ties [dict create \
            hi [odb::dbNet_create $block ${prefix}_hi] \
            lo [odb::dbNet_create $block ${prefix}_lo]]
        foreach {suffix cell tie} $spare_group {
            if {$suffix in $skip} continue
            set master [$db findMaster $cell]
            if {$master eq "NULL"} { error "no cell $cell" }
            set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set iterm [$inst findITerm [$mterm getName]]
                if {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect [dict get $ties $tie]
                } elseif {$suffix eq "tiehi"} {
                    $iterm connect [dict get $ties hi]
                } elseif {$suffix eq "tielo"} {
                    $iterm connect [dict get $ties lo]
                }
            }
            lassign $point x y
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            dict set ::spare_point $inst $point
            dict set ::spare_group_of $inst $group
            lappend added $inst
            lappend members $inst
        }

        # A group whose centre lies in a fence joins the fence's cells, so that it serves them.
        lassign $point x y
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
                set fence [$block findGroup [$region getName]]
                foreach inst $members { $fence addInst $inst }
                puts "spares: $prefix joins the fence [$region getName]"
            }
        }
    }
    return $added
}

# Largest distance, Manhattan from the group's centre to the cell's centre, over all spares.
proc spare_spread {added} {
    set worst 0.0
    foreach inst $added {
        lassign [dict get $::spare_point $inst] x y
        set box [$inst getBBox]
        set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
        set worst [expr {max($worst, $distance)}]
    }
    return $worst
}

# SPARE MAP
proc write_spare_map {file added} {
    set out [open $file w]
    puts $out "group\tinstance\tcell\tx_um\ty_um\torient\tcentre_x_um\tcentre_y_um"
    foreach inst $added {
        lassign [$inst getLocation] x y
        lassign [dict get $::spare_point $inst] point_x point_y
        puts $out [format "%d\t%s\t%s\t%.3f\t%.3f\t%s\t%.3f\t%.3f" [dict get $::spare_group_of $inst] \
            [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] [um $point_x] [um $point_y]]
    }
    close $out
}
