# The equivalence must find a difference.
read_db $::env(CASE_DB)

# The buffer of the flag takes the AND5's net again, as in release 1.3, and the claimed AO22
# drives a net that nothing reads. The count then ignores CONTROL.run.
set block [ord::get_db_block]
set gated [$block findNet metal_clip_flag]
if {$gated == "NULL"} { error "no net metal_clip_flag in the database" }
foreach pin [$gated getITerms] {
    if {[$pin isOutputSignal]} { set gate [$pin getInst] } else { set load $pin }
}
if {![info exists gate] || ![info exists load]} { error "metal_clip_flag lacks its driver or its load" }
set flag [[$gate findITerm A1] getNet]
$load disconnect
$load connect $flag
puts "[[$load getInst] getName]/[[$load getMTerm] getName] back on [$flag getName]"
write_db $::env(CASE_OUT)
