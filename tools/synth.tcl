source $env(LEVEL_SETTINGS)
set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)

set_thread_count $env(THREADS)

# LIBRARIES
# Slow corner only. The first file sets the units (ps, fF).
foreach vt $vts {
    set tag [string map {LVT L RVT R SLVT SL} $vt]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    }
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {[info exists memory_libs]} {
    foreach view $memory_libs { read_liberty $view }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
flow_source $platform/setRC.tcl
set_dont_use $dont_use

# REGISTERS
# Registers keep their RTL names and polarity, constant and equal ones included, so that
# equivalence and the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set list [open $env(SYNTH_FILES)]
set files [split [string trim [read $list]] \n]
close $list
set boxes {}
if {[info exists blackboxes]} {
    foreach box $blackboxes { lappend boxes -blackbox $box }
}
read_rtl -top $design {*}$boxes {*}$files
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SDC_FILE)

# BUILD
synthesize -effort $synth_effort -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$design.v
