read_db $::env(SCAN_DB)

# Masters with no signal pin (taps, fillers, decaps) carry no logic and have no simulation model.
set empty_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend empty_masters [$master getName]
    }
  }
}

write_verilog -remove_cells $empty_masters $::env(SCAN_NETLIST)
