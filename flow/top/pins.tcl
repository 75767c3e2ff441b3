source [file join [file dirname [info script]] settings.tcl]
set from_stage floorplan
source [file join [file dirname [info script]] load.tcl]
set stage pins

set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_width [ord::dbu_to_microns [$die xMax]]
set lanes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tir_lane"} continue
    set inst
}]

# PHY PINS
# Each PHY port sits right under the lane pin that it feeds, so that its port buffer lands in
# the strip below that lane. Port names follow the lane pin: rx_data[3] of u_lane_5 is
# rx_data_5[3].
foreach inst $lanes {
    regexp {u_lane_(\d+)$} [$inst getName] -> lane
    set bottom [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {[$box yMin] != $bottom} continue
        regexp {^([a-z_]+)(\[\d+\])?$} [$mterm getName] -> base index
        set port ${base}_$lane$index
        if {[$block findBTerm $port] eq "NULL"} {
            error "lane $lane pin [$mterm getName] has no port $port"
        }
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name $port -layer $phy_pin_layer -location [list $x 0] -force_to_die_boundary
    }
}

# ACQUISITION PINS
# North edge, centred over the FIFO memories: bits 63:0 over the west one, bits 127:64 over the
# east one, and clock, reset and handshake between them.
set north {}
for {set bit 0} {$bit < 64} {incr bit} { lappend north "acq_data\[$bit\]" }
lappend north acq_first acq_valid acq_clk rst_acq_n acq_ready
for {set bit 64} {$bit < 128} {incr bit} { lappend north "acq_data\[$bit\]" }
set x [expr {$die_width / 2 - $north_pin_pitch * ([llength $north] - 1) / 2}]
foreach port $north {
    place_pin -pin_name $port -layer $north_pin_layer -location [list $x $die_top] -force_to_die_boundary
    set x [expr {$x + $north_pin_pitch}]
}

# WEST PINS
# Above lane 0, from south to north: the scan chains, lane 0's first, then the scan enable,
# core clock and reset, and the ring, whose entry node sits in the north-west corner.
set lane_top [tcl::mathfunc::max {*}[lmap inst $lanes { ord::dbu_to_microns [[$inst getBBox] yMax] }]]
set west {}
for {set chain 0} {$chain < 56} {incr chain} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west scan_en core_clk rst_core_n ring_clk rst_ring_n ring_in_valid
for {set bit 0} {$bit < 48} {incr bit} { lappend west "ring_in_data\[$bit\]" }
lappend west ring_out_valid
for {set bit 0} {$bit < 48} {incr bit} { lappend west "ring_out_data\[$bit\]" }
set y [expr {$lane_top + $west_pin_start}]
foreach port $west {
    place_pin -pin_name $port -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $west_pin_pitch}]
}
if {$y > $die_top - $margin_y} {
    error "west pins run past the north-west corner"
}

# Every port is placed above, none by the tool.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

source [file join [file dirname [info script]] .. common save.tcl]
