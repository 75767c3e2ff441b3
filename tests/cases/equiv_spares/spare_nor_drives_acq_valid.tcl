# The equivalence must find a difference.
# edits: tir_top
read_db $::env(CASE_DB)

# Group 1's spare NOR takes the net at the D pin of the acq_valid register from its driver, after
# its don't-touch is lifted. Its inputs stay on the tie net, so acq_valid loads a constant 0.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {u_ofifo.acq_valid$*} [$inst getName]]} { set flop $inst }
}
if {![info exists flop]} { error "no register u_ofifo.acq_valid in the database" }
set gate [$block findInst spare_g001_nor2]
if {$gate == "NULL"} { error "no spare_g001_nor2 in the database" }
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
