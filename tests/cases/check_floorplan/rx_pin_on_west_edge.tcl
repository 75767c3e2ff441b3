# fails: pins
# edits the design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(CASE_DEF)

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name rx_valid -layer M4 -location [list 0 [ord::dbu_to_microns [expr {[$die yMax] / 2}]]] \
    -pin_size {0.192 0.024} -force_to_die_boundary
write_def $::env(CASE_OUT)
