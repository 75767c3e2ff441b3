# The equivalence must find a difference.
read_db $::env(CASE_DB)

# The gate that drives the output sum's first stored carry changes polarity: an inverter becomes a
# buffer, or a buffer an inverter. Placement and wires stay; only the function differs.
set block [ord::get_db_block]
set flop [$block findInst {u_sum.partial_carry[0]$_DFF_P_}]
if {$flop == "NULL"} { error "no register u_sum.partial_carry\[0\] in the database" }
set driver NULL
foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
if {$driver == "NULL"} { error "the register's D net has no driving cell" }
set master [[$driver getMaster] getName]
if {[string match INV* $master]} {
    set swap BUFx2_ASAP7_75t_R
} elseif {[string match BUF* $master]} {
    set swap INVx1_ASAP7_75t_R
} else {
    error "the register's driver is $master, neither an inverter nor a buffer"
}
puts "[$driver getName]: $master -> $swap"
$driver swapMaster [[ord::get_db] findMaster $swap]
write_db $::env(CASE_OUT)
