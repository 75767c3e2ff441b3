# The equivalence must find a difference.
read_db $::env(CASE_DB)

# The clip register takes its old data net again, as in release 1.3, and the claimed AO22 keeps
# driving a net that nothing reads. The count then ignores CONTROL.run.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {u_ring.clip_seen$*} [$inst getName]]} { set flop $inst }
}
if {![info exists flop]} { error "no register u_ring.clip_seen in the database" }
set gate [$block findInst spare_g037_ao22]
if {$gate == "NULL"} { error "no spare_g037_ao22 in the database" }
set old [[$gate findITerm A1] getNet]
if {$old == "NULL"} { error "the AO22's A1 is not connected" }
set data [$flop findITerm D]
$data disconnect
$data connect $old
puts "[$flop getName]: D back on [$old getName]"
write_db $::env(CASE_OUT)
