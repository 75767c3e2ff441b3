# fails: chain_4 chains
# edits the design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(CASE_DEF)

# The second flop of chain 4 loses its scan input. The chain starts behind the port buffer.
set net [[[ord::get_db_block] findBTerm {scan_in[4]}] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "A"} continue
    set net [[[$iterm getInst] findITerm Y] getNet]
}
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set first [$iterm getInst]
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect }
}
write_def $::env(CASE_OUT)
