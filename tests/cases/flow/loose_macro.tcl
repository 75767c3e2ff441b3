# stops: illegal macros
read_db $::env(CASE_DB)
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef

# A memory that the lane never holds, placed off the core and left movable.
set block [ord::get_db_block]
set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x64] u_stray_ram]
$macro setLocation 0 0
$macro setPlacementStatus PLACED
global_connect
write_db $::env(CASE_OUT)
