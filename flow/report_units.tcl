read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNT PER UNIT
# A unit is the first level of the instance path. Taps and fill are left out.
array set cells {}
array set flops {}
array set slvt {}
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    continue
  }
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set flops($unit) 0
    set slvt($unit) 0
    set area($unit) 0.0
  }
  incr cells($unit)
  if {[regexp {^(DFF|SDF)} $master_name]} {
    incr flops($unit)
  }
  if {[string match *_SL $master_name]} {
    incr slvt($unit)
  }
  set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# REPORT
set report [open $::env(UNIT_REPORT) w]
puts $report [format "%-16s %8s %8s %8s %12s" unit cells flops slvt area_um2]
set total_cells 0
set total_flops 0
set total_slvt 0
set total_area 0.0
foreach unit [lsort [array names cells]] {
  puts $report [format "%-16s %8d %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $slvt($unit) $area($unit)]
  incr total_cells $cells($unit)
  incr total_flops $flops($unit)
  incr total_slvt $slvt($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-16s %8d %8d %8d %12.1f" total $total_cells $total_flops $total_slvt $total_area]
puts $report [format "SLVT share %.1f%% of cells" [expr {100.0 * $total_slvt / $total_cells}]]
close $report
puts [exec cat $::env(UNIT_REPORT)]
