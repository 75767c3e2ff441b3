# The equivalence must find a difference.
read_db $::env(CASE_DB)

# An inverter goes in front of the D pin of bit 42 of the top node's ring output, the low bit of
# a response's status, whose logic the ECO rebuilt because it reads the decode of address 0x034.
set block [ord::get_db_block]
set flop [$block findInst {u_ring.u_node.ring_out_data[42]$_DFF_P_}]
if {$flop == "NULL"} { error "no register u_ring.u_node.ring_out_data\[42\] in the database" }
set data [$flop findITerm D]
set net [$data getNet]
if {$net == "NULL"} { error "the register's D pin is not connected" }
set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set inverter [odb::dbInst_create $block $master case_status_inverter]
set inverted [odb::dbNet_create $block case_status_inverted]
$data disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$data connect $inverted
lassign [$flop getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
puts "[$flop getName]: D now through [$inverter getName] from [$net getName]"
write_db $::env(CASE_OUT)
