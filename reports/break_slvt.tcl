read_db $::env(REPORT_DB)
set db [ord::get_db]

# Every LVT cell with an SLVT twin is swapped to it, which lifts the share
# well over the limit.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] && ![string match TAPCELL* $name]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(BROKEN_DB)
