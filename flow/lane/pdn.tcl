source [file join [file dirname [info script]] settings.tcl]
set from_stage floorplan
source [file join [file dirname [info script]] .. common load.tcl]
set stage pdn

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M1 and M2 follow the rails, M5 and M6 straps carry the supply, and the M6 straps are the
# block's supply pins for the top.
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid lane -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid lane -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

source [file join [file dirname [info script]] .. common save.tcl]
