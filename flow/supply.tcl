# Cells added after the floorplan (port buffers, the scan enable tree, repair and hold cells) come without supply
# connections, so each stage that adds cells connects them by the rules kept in the database and stops on any
# POWER or GROUND pin still without a net.
proc connect_supplies {stage} {
  global_connect
  set open_supplies 0
  set first ""
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open_supplies == 0} {
          set first "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open_supplies
      }
    }
  }
  if {$open_supplies > 0} {
    error "$open_supplies supply pins are unconnected $stage (first: $first)"
  }
  puts "supply pins: none unconnected $stage"
}
