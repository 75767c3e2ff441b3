# The equivalence must find a difference.
read_db $::env(CASE_DB)

# The AO22 takes the run register's inverse straight from the register, without the claimed
# inverter, so that words count while CONTROL.run is clear.
set block [ord::get_db_block]
set gate [$block findInst spare_g037_ao22]
set inverter [$block findInst spare_g073_inv2]
if {$gate == "NULL" || $inverter == "NULL"} { error "the claimed spares are not in the database" }
set inverse [[$inverter findITerm A] getNet]
if {$inverse == "NULL"} { error "the inverter's A is not connected" }
set pin [$gate findITerm A2]
$pin disconnect
$pin connect $inverse
puts "[$gate getName]/A2 on [$inverse getName]"
write_db $::env(CASE_OUT)
