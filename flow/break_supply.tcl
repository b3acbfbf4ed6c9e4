read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/supply.tcl

# ONE BUFFER OUTSIDE THE CONNECTION RULES
# The database is read and not written.
set block [ord::get_db_block]
clear_global_connect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$master eq "NULL"} {
  error "no BUFx2_ASAP7_75t_L master"
}
odb::dbInst_create $block $master supply_probe_buffer

connect_supplies "with one buffer left unconnected"
