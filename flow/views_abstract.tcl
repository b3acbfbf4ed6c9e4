set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# LEF ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/omolon_tpr.lef

# NETLIST
# Fill, decap and tap cells have no Liberty view and no logic, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/omolon_tpr.v
