source [file join [file dirname [info script]] settings.tcl]
set from_stage pins
source [file join [file dirname [info script]] load.tcl]
set stage pdn

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 where the top owns those layers, and M7 straps over
# everything. The M7 straps are the supply pins, since the chip connects from M8.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m7_cut_pitch

# LANES
# The lane's supply pins are its M6 straps, reached from the M7 straps above. The halo keeps the
# top's own M6 straps in the channels clear of the lane's edge.
define_pdn_grid -name lanes -macro -cells tir_lane -grid_over_pg_pins -halo $macro_halo
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m7_cut_pitch

# MEMORIES
# Their supply pins are M4 bars across the macro. The core's M5 straps alone left the FIFO
# memories over the top's share of static drop, so each memory gets M5 straps of its own at a
# quarter of the core pitch, joined to the bars below and the M6 straps above. The first one keeps
# clear of the pin edge, where routing reaches the pins.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64} -halo $macro_halo
lassign $memory_m5_strap width spacing pitch offset
add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

source [file join [file dirname [info script]] .. common save.tcl]
