set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view [split [string trim $::env(IMAGE_LEFS)]] {
    read_lef $view
}
read_def $::env(IMAGE_DEF)

proc read_names {file} {
    set in [open $file]
    set names [split [string trim [read $in]] \n]
    close $in
    return $names
}
set changed [read_names $::env(IMAGE_NETS)/fix_nets.txt]
set crossing [read_names $::env(IMAGE_NETS)/crossing_nets.txt]

# VIEW
# The fix's neighbourhood, around the claimed gate, without supply straps, fill and taps.
# Claimed spares, the nets of the fix and the other rerouted nets each have a highlight colour
# of their own, over the cells. The view settings work only inside the GUI.
set claimed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
            lappend claimed [$inst getName]
        }
    }
}
if {![llength $claimed]} { error "the layout claims no spare cell" }
set fix_nets [lmap net $changed { if {$net in $crossing} continue; set net }]
set other_nets $crossing
puts "image: claimed [join $claimed { }], fix nets [llength $fix_nets], other rerouted nets [llength $other_nets]"
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    foreach net $other_nets { select -type Net -name $net -highlight 3 }
    foreach net $fix_nets { select -type Net -name $net -highlight 1 }
    foreach inst $claimed { select -type Inst -name $inst -highlight 2 }
    save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
} false
