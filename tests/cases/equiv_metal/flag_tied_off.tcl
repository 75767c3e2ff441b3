# The equivalence must find a difference.
read_db $::env(CASE_DB)

# The claimed AO22's flag input moves to its group's tie-low net, so that its output is the run
# bit's inverse alone and every cycle with CONTROL.run set counts as a clipped word.
set block [ord::get_db_block]
set gated [$block findNet metal_clip_flag]
if {$gated == "NULL"} { error "no net metal_clip_flag in the database" }
foreach pin [$gated getITerms] {
    if {[$pin isOutputSignal]} { set gate [$pin getInst] }
}
if {![info exists gate]} { error "metal_clip_flag has no driver" }
regexp {^(spare_g\d+)_} [$gate getName] -> group
set low [$block findNet ${group}_lo]
if {$low == "NULL"} { error "no tie net ${group}_lo" }
set pin [$gate findITerm A2]
$pin disconnect
$pin connect $low
puts "[$gate getName]/A2 on [$low getName]"
write_db $::env(CASE_OUT)
