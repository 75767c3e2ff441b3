set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view [split [string trim [expr {[info exists ::env(IMAGE_LEFS)] ? $::env(IMAGE_LEFS) : ""}]]] {
    if {$view ne ""} { read_lef $view }
}
read_def $::env(IMAGE_DEF)

# VIEW
# The routed layout without supply straps and without the other cells' fill and taps, with every
# cell named spare_* highlighted. The view settings work only inside the GUI.
set spares [llength [lmap inst [[ord::get_db_block] getInsts] { if {![string match spare_* [$inst getName]]} continue; set inst }]]
if {!$spares} { error "the layout holds no spare cell" }
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Layers/*" visible false
    select -type Inst -name spare_* -highlight 2
    save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
} false
