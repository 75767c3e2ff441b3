# Ports of one edge, in the order given, each bus from bit 0 up, spread evenly along the edge on
# the layer's tracks.
proc place_side_pins {side names layer size} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set pins {}
    foreach name $names {
        set bits [get_ports -quiet $name]
        if {![llength $bits]} { set bits [get_ports -quiet "$name\[*\]"] }
        if {![llength $bits]} { error "no port $name for the $side edge" }
        set indexed {}
        foreach bit $bits {
            set full [get_full_name $bit]
            set index 0
            regexp {\[([0-9]+)\]$} $full -> index
            lappend indexed [list $index $full]
        }
        foreach bit [lsort -integer -index 0 $indexed] { lappend pins [lindex $bit 1] }
    }

    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$side in {north south}} {
        set tracks [$grid getGridX]
        set low [ord::dbu_to_microns [$core xMin]]
        set high [ord::dbu_to_microns [$core xMax]]
    } else {
        set tracks [$grid getGridY]
        set low [ord::dbu_to_microns [$core yMin]]
        set high [ord::dbu_to_microns [$core yMax]]
    }
    set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    set first [ord::dbu_to_microns [lindex $tracks 0]]
    set step [expr {($high - $low) / [llength $pins]}]
    if {$step < 2 * $pitch} { error "[llength $pins] pins do not fit the $side edge" }

    set depth [expr {[lindex $size 1] / 2.0}]
    if {$side in {east west}} { set size [lreverse $size] }
    set position [expr {$low + $step / 2.0}]
    foreach pin $pins {
        set track [expr {$first + round(($position - $first) / $pitch) * $pitch}]
        switch $side {
            north { set location [list $track [expr {[ord::dbu_to_microns [$die yMax]] - $depth}]] }
            south { set location [list $track [expr {[ord::dbu_to_microns [$die yMin]] + $depth}]] }
            east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $depth}] $track] }
            west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $depth}] $track] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        set position [expr {$position + $step}]
    }
}
