set level $::env(CHECK_LEVEL)
set out $::env(CHECK_OUT)
set platform $::env(PLATFORM_DIR)
source [expr {$level eq "tir_lane" ? "flow/lane/settings.tcl" : "flow/top/settings.tcl"}]

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
if {$level eq "tir_top"} {
    foreach view [concat $memory_lefs [list $lane_lef]] { read_lef $view }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# TIMING VIEWS
foreach vt $vts {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    }
}
if {$level eq "tir_top"} {
    foreach view [concat $memory_libs [list $lane_lib]] { read_liberty $view }
}
file mkdir $out

# NETLIST
# Taps, fillers and decaps have no function and no simulation model.
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { set master } else continue
}]]
write_verilog -remove_cells $physical $out/netlist.v

# PARASITICS
# A check of the netlist alone needs none. A routed database comes with the flow's own extraction
# beside it, else it is extracted with the platform's rules. Before routing the wires are
# estimated from the placement, as the flow itself times them.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set flow_spef [file rootname $::env(CHECK_DEF)].spef
if {[info exists ::env(CHECK_PARASITICS)] && !$::env(CHECK_PARASITICS)} {
    set method none
} elseif {$routed && [file exists $flow_spef] && [file mtime $flow_spef] >= [file mtime $::env(CHECK_DEF)]} {
    file copy -force $flow_spef $out/parasitics.spef
    set method "extracted by the flow"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/parasitics.spef
    set method extracted
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $out/parasitics.spef
    set method "estimated from placement"
}

# CLOCK TREES
# A clock port that still reaches many flops over one net has no tree yet. Timing then uses
# ideal clocks, and the clock report fails.
set trees built
set lines {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || ![string match *clk* [$port getName]] || [$port getNet] eq "NULL"} continue
    set sinks [llength [lmap iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { set iterm } else continue
    }]]
    lappend lines "clock_port [$port getName] $sinks"
    if {$sinks > 16} { set trees none }
}

set file [open $out/source.txt w]
puts $file "level $level"
puts $file "def $::env(CHECK_DEF)"
puts $file "stage [file tail [file dirname $::env(CHECK_DEF)]]"
puts $file "parasitics $method"
puts $file "trees $trees"
puts $file [join $lines \n]
close $file
puts "exported $level from $::env(CHECK_DEF): parasitics $method, clock trees $trees"
