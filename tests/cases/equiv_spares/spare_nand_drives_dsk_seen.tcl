# The equivalence must find a difference.
# edits: tir_lane
read_db $::env(CASE_DB)

# Group 1's spare NAND takes the net at the D pin of the deskew's seen register from its driver,
# as a claim would, after its don't-touch is lifted. Its inputs stay on the tie net, so the
# register loads a constant 1.
set block [ord::get_db_block]
set flop [$block findInst {u_deskew.dsk_seen$_DFF_P_}]
if {$flop == "NULL"} { error "no register u_deskew.dsk_seen in the database" }
set gate [$block findInst spare_g001_nand2]
if {$gate == "NULL"} { error "no spare_g001_nand2 in the database" }
set net [[$flop findITerm D] getNet]
if {$net == "NULL"} { error "the register's D pin is not connected" }
foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
        puts "[[$pin getInst] getName] no longer drives [$net getName]"
        $pin disconnect
    }
}
$gate setDoNotTouch 0
[$gate findITerm Y] connect $net
puts "[$gate getName] drives [$net getName] into [$flop getName]"
write_db $::env(CASE_OUT)
