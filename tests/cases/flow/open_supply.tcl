# stops: supply pins unconnected
read_db $::env(CASE_DB)

# One cell loses its VDD connection.
set cell [lindex [[ord::get_db_block] getInsts] 100]
[$cell findITerm VDD] disconnect
write_db $::env(CASE_OUT)
