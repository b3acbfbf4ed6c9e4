read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set limit 32.0

# CELL COUNT
# Taps, fill and decap carry no logic and macros have no Vt, so they stay out
# of the count and are listed apart.
array set left_out {tap 0 fill 0 decap 0 macro 0}
array set by_vt {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    incr left_out(macro)
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    incr left_out(tap)
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    incr left_out(fill)
  } elseif {[string match DECAP* $name]} {
    incr left_out(decap)
  } else {
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      incr by_vt($vt)
    } else {
      incr by_vt(other)
    }
  }
}
if {$cells == 0} {
  error "no standard cells in $::env(REPORT_DB)"
}

# REPORT
set report [open $::env(REPORT_FILE) w]
set lines [list "database $::env(REPORT_DB)" \
  [format "%-28s %8s %8s" group cells share]]
foreach {vt label} {SL "SLVT (_ASAP7_75t_SL)" L "LVT (_ASAP7_75t_L)" R "RVT (_ASAP7_75t_R)" other "no Vt suffix"} {
  set count [expr {[info exists by_vt($vt)] ? $by_vt($vt) : 0}]
  lappend lines [format "%-28s %8d %7.2f%%" $label $count [expr {100.0 * $count / $cells}]]
}
lappend lines [format "%-28s %8d" "standard cells" $cells]
lappend lines "left out: $left_out(tap) taps, $left_out(fill) fill, $left_out(decap) decap, $left_out(macro) macros"
set slvt [expr {[info exists by_vt(SL)] ? $by_vt(SL) : 0}]
set share [expr {100.0 * $slvt / $cells}]
if {$share <= $limit} {
  lappend lines [format "PASS SLVT share %.2f%% of standard cells, limit %.0f%%" $share $limit]
} else {
  lappend lines [format "FAIL SLVT share %.2f%% of standard cells, limit %.0f%%" $share $limit]
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$share > $limit} {
  exit 1
}
