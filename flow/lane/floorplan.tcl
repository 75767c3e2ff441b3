source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common libraries.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]
set stage floorplan

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
read_verilog $::env(RESULTS_DIR)/synth/$design.v
link_design $design
read_sdc $::env(SDC_FILE)

# CORE SIZE
# Flops are counted at the size of their scan twin, which replaces them before placement.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
        }
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Every port but the clocks gets a buffer at detailed placement.
set clock_ports [concat {*}[lmap clock [all_clocks] { lmap port [get_property $clock sources] { get_full_name $port } }]]
set buffer [$db findMaster $port_buffer]
set buffered [llength [lmap port [$block getBTerms] {
    if {[$port getSigType] eq "SIGNAL" && [$port getName] ni $clock_ports} { set port } else continue
}]]
set cell_area [expr {$cell_area + $buffered * [ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]

# The core needs about two taps per row and one more every two tap distances.
set tap_master [$db findMaster $tap_cell]
set row_height [ord::dbu_to_microns [$tap_master getHeight]]
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set site_width [ord::dbu_to_microns [[$lib findSite $site] getWidth]] }
}
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set core_area [expr {$cell_area / ($core_utilization / 100.0)}]
set width [expr {sqrt($core_area / $aspect_ratio)}]
set taps [expr {$aspect_ratio * $width / $row_height * (2 + $width / (2.0 * $tap_distance))}]
set core_area [expr {($cell_area + $taps * $tap_area) / ($core_utilization / 100.0)}]

# The outline was sized this way at RTL freeze and then frozen, so later changes show as
# utilization instead of a new outline.
lassign $frozen_core width height
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
puts [format "cell area %.1f um2, core %.3f x %.3f um (%.3f x %.3f um at %.1f %%), die %.3f x %.3f um" \
    $cell_area $width $height [expr {sqrt($core_area / $aspect_ratio)}] [expr {$aspect_ratio * sqrt($core_area / $aspect_ratio)}] \
    $core_utilization $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform/openRoad/make_tracks.tcl

# PINS
foreach {side ports} $pin_groups {
    place_side_pins $side $ports $pin_layer $pin_size
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source [file join [file dirname [info script]] .. common save.tcl]
