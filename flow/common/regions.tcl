# Fences a group of cells in a full-width band along the south or north edge of the core, sized
# for the cells' area at the given density. The placer keeps all other cells out of the band.
proc fence_band {name side cells density} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set area 0.0
    foreach cell $cells {
        set master [$cell getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        set row [$master getHeight]
    }
    # Whole pairs of rows, so that the band ends on a rail of the same supply.
    set pairs [expr {int(ceil($area / $density / [$core dx] / (2 * $row)))}]
    set height [expr {2 * $pairs * $row}]
    set region [odb::dbRegion_create $block $name]
    if {$side eq "south"} {
        odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]
    } else {
        odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - $height}] [$core xMax] [$core yMax]
    }
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells { $group addInst $cell }
    puts [format "fence %s: %d cells in %.2f um along the %s edge" $name [llength $cells] [ord::dbu_to_microns $height] $side]
}
