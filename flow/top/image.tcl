source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach view [concat $memory_lefs [list $lane_lef]] {
    read_lef $view
}
read_def $::env(IMAGE_DEF)

# VIEW
# The routed layout without its supply straps, which would cover the wires. The view settings
# work only inside the GUI, which runs them and closes again. Cells are drawn only when a row is
# at least a pixel high, hence 0.25 um a pixel.
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    save_image -resolution 0.25 $::env(IMAGE_FILE)
} false
