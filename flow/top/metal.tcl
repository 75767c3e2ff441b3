source [file join [file dirname [info script]] settings.tcl]
set from_stage start
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] reports.tcl]
set stage edit
set stage_dir $::env(RESULTS_DIR)/$stage
file mkdir $stage_dir

# LOOKUP
# The database keeps the escapes of bus indexes in names, which the patterns leave out.
proc only_inst {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        set inst
    }]
    if {[llength $found] != 1} { error "[llength $found] cells match $pattern, not one" }
    return [lindex $found 0]
}

proc pin_point {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# A spare is unused while each input is on one of its group's tie nets and its output is open.
proc unused_spare {inst} {
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni [list ${group}_hi ${group}_lo]} { return 0 }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# The unused spare of a kind nearest to a point, by its centre, within the reach that the
# specification allows a fix.
set spare_reach 10.5                  ;# um, Manhattan
proc nearest_spare {suffix point} {
    lassign $point x y
    set best NULL
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_g*_$suffix [$inst getName]] || ![unused_spare $inst]} continue
        set box [$inst getBBox]
        set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL" || $best_distance > $::spare_reach} { error "no unused $suffix spare within $::spare_reach um" }
    puts [format "metal: %s is %.2f um from the point of use" [$best getName] $best_distance]
    return $best
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# CLAIMED SPARE
# The clip register's D comes from a NOR2 of the core reset and the flag's inverse, which an AND5
# beside the sum's flag registers makes and buffers carry west. The run setting's register stands
# beside that AND5 and gives run inverted, so one AO22 used as an OR (!flag | !run, its second
# input of each pair tied high) goes between the AND5 and the first buffer.
set clip_register [only_inst {u_ring.clip_seen$*}]
set run_register [only_inst {u_ring.u_node.g_working\[1\].g_setting.value\[0\]$*}]
set run_inverse [[$run_register findITerm QN] getNet]
set data_driver [driver_of [[$clip_register findITerm D] getNet]]
if {$data_driver eq "NULL"} { error "the clip register's D has no driver" }
set data_gate [$data_driver getInst]
if {![string match NOR2* [[$data_gate getMaster] getName]]} { error "the clip register's D is not driven by a NOR2" }

# The flag's input of the NOR2 is the one whose source, behind its buffers, reads a sample flag.
foreach input {A B} {
    set load [$data_gate findITerm $input]
    set reads_flags 0
    while 1 {
        set driver [driver_of [$load getNet]]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {![string match BUF* [[$source getMaster] getName]]} break
        set load [$source findITerm A]
    }
    if {$driver eq "NULL"} continue
    foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal]} continue
        set from [driver_of [$iterm getNet]]
        if {$from ne "NULL" && [string match {u_sum.sample_clip*} [string map {\\ {}} [[$from getInst] getName]]]} { set reads_flags 1 }
    }
    if {$reads_flags} break
}
if {!$reads_flags} { error "no input of [$data_gate getName] comes from the sample flags" }
set flag_net [$load getNet]
if {[llength [$flag_net getITerms]] != 2} { error "the flag net [$flag_net getName] has other loads" }
puts "metal: flag inverse [$flag_net getName] from [$source getName] into [[$load getInst] getName]/[[$load getMTerm] getName]"

set gate [nearest_spare ao22 [pin_point $source [[[driver_of $flag_net] getMTerm] getName]]]
regexp {^(spare_g\d+)_} [$gate getName] -> group
set tie_low [$block findNet ${group}_lo]
set tie_high [$block findNet ${group}_hi]

# The fix is routed on M2 to M5 only, so that V5 and every layer above stay as they are.
set fix_layers M2-M5
set_routing_layers -signal $fix_layers
global_route -start_incremental
set gated_net [odb::dbNet_create $block metal_clip_flag]
$gate setDoNotTouch 0
move_pin $gate A1 $flag_net
move_pin $gate A2 $tie_high
move_pin $gate B1 $run_inverse
move_pin $gate B2 $tie_high
[$gate findITerm Y] connect $gated_net
$load disconnect
$load connect $gated_net

# Only the changed nets lose their wires. The tie nets keep their cells' other pins. Wires of
# other nets that cross a claimed cell on M1 or M2 would leave its pins without access, so those
# nets are routed again as well, on the fix's layers.
set changed [list $flag_net $run_inverse $gated_net $tie_low $tie_high]
set crossing {}
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach inst [list $gate] {
    set cell [$inst getBBox]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || $net in $changed} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2}} continue
            set box [$shape getBox]
            if {[$box xMax] <= [$cell xMin] || [$box xMin] >= [$cell xMax] || [$box yMax] <= [$cell yMin] || [$box yMin] >= [$cell yMax]} continue
            puts "metal: [$net getName] crosses [$inst getName] on [$layer getName]"
            lappend changed $net
            lappend crossing [$net getName]
            break
        }
    }
}
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "metal: [$net getName] rerouted, [llength [$net getITerms]] pins"
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# HAND-OVER
# The router moves neighbours of the changed nets, the clock's too, when it runs on this
# database. The changed nets are therefore routed in a session of their own in which every other
# net is fixed wiring (flow/top/metal_route.tcl), and their wiring is then joined to this layout.
write_guides $stage_dir/fix.guide
write_def $stage_dir/$design.def
set out [open $stage_dir/fix_nets.txt w]
foreach net $changed { puts $out [$net getName] }
close $out
set out [open $stage_dir/crossing_nets.txt w]
foreach name $crossing { puts $out $name }
close $out

