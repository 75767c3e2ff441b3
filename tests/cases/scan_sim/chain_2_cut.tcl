# fails: scan_broken_chains scan_unchained_flops
# edits: tir_lane
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(CASE_DEF)

# The first flop of chain 2, behind the port's buffers, loses its scan input, which then floats.
set net [[[ord::get_db_block] findBTerm {scan_in[2]}] getNet]
while {1} {
    set scan_inputs [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getName] eq "SI"} { set iterm } else continue }]
    if {[llength $scan_inputs]} break
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { error "scan_in\[2\] forks before its first flop" }
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
}
foreach iterm $scan_inputs { $iterm disconnect }
write_def $::env(CASE_OUT)
