source [file join [file dirname [info script]] timing_setup.tcl]
set dbu [$block getDbUnitsPerMicron]
set lines [list $conditions]

# UTILIZATION
# Standard-cell area over the core less the macros and their halos, the free
# area in which cells can be placed. Taps, fill and decap are left out of the
# cell area. Halos of neighbouring macros may touch, so the blocked area is
# taken as the union of the grown outlines.
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  for {set index 1} {$index < [llength $xs]} {incr index} {
    set left [lindex $xs [expr {$index - 1}]]
    set right [lindex $xs $index]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top -1e18
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} {
        continue
      }
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

set core [$block getCoreArea]
set cell_area 0.0
set macro_boxes {}
set halo_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lassign {0 0 0 0} west south east north
    if {$halo ne "NULL"} {
      set west [$halo xMin]
      set south [$halo yMin]
      set east [$halo xMax]
      set north [$halo yMax]
    }
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend halo_boxes [list [expr {max([$box xMin] - $west, [$core xMin])}] \
      [expr {max([$box yMin] - $south, [$core yMin])}] \
      [expr {min([$box xMax] + $east, [$core xMax])}] \
      [expr {min([$box yMax] + $north, [$core yMax])}]]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match TAPCELL* $name] \
            && ![string match FILLER* $name] && ![string match DECAP* $name]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set scale [expr {1.0 / ($dbu * $dbu)}]
set core_area [expr {double([$core dx]) * [$core dy] * $scale}]
set macro_area [expr {[union_area $macro_boxes] * $scale}]
set blocked_area [expr {[union_area $halo_boxes] * $scale}]
set cell_area [expr {$cell_area * $scale}]
set free_area [expr {$core_area - $blocked_area}]
lappend lines [format "core %.1f um2, %d macros %.1f um2, with halos %.1f um2, free %.1f um2" \
  $core_area [llength $macro_boxes] $macro_area $blocked_area $free_area]
lappend lines [format "standard cells %.1f um2 (taps, fill and decap left out)" $cell_area]
lappend lines [format "utilization %.1f%% of the free area (specification: about 32%% at placement, no limit)" \
  [expr {100.0 * $cell_area / $free_area}]]
lappend lines [format "cells and macros over the core %.1f%% (specification: 48%% at the start)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

if {!$clock_tree} {
  foreach line $lines {
    puts $line
  }
  puts "FAIL no clock tree in [file tail $::env(REPORT_DB)], so there is no insertion delay or skew to report"
  exit 1
}

# CLOCK ARRIVALS
# The late arrival of the rising clock at each register and SRAM clock pin,
# with the SDC's derates, less the time of the clock's own rising edge.
# Clock gates are part of the tree and are no sinks.
sta::worst_slack -max
array set arrivals {}
set sinks 0
foreach pin [all_registers -clock_pins] {
  set master [get_name [[$pin instance] cell]]
  if {[string match ICG* $master]} {
    continue
  }
  set kind [expr {[string match fake* $master] ? "sram" : "register"}]
  set vertex [lindex [$pin vertices] 0]
  array unset pin_arrival
  foreach transition {rise fall} {
    set iterator [$vertex path_iterator $transition max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp {^\S+ (\S+) \Smax (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {![info exists pin_arrival($clock,$scene)] || $time > $pin_arrival($clock,$scene)} {
          set pin_arrival($clock,$scene) $time
        }
      }
    }
    $iterator finish
  }
  foreach key [array names pin_arrival] {
    lappend arrivals($key,$kind) $pin_arrival($key)
  }
  incr sinks
}
if {$sinks == 0} {
  error "no register clock pin found"
}

# INSERTION DELAY AND SKEW
# Skew is taken over the register clock pins only. The SRAM clock pins hang on
# the register tree after it is built, so their rows show insertion delay only.
lappend lines "insertion delay from the clk port, late arrivals with propagated clocks"
lappend lines [format "%-10s %-6s %-9s %7s %9s %9s %9s %9s" clock corner sinks count min_ps mean_ps max_ps skew_ps]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach scene {slow fast} {
    if {![info exists arrivals($clock,$scene,register)]} {
      error "no register clock pin of $clock has an arrival at the $scene corner"
    }
    foreach kind {register sram} {
      if {![info exists arrivals($clock,$scene,$kind)]} {
        continue
      }
      set times $arrivals($clock,$scene,$kind)
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set skew -
      if {$kind eq "register"} {
        set skew [format %.1f [expr {$high - $low}]]
      }
      lappend lines [format "%-10s %-6s %-9s %7d %9.1f %9.1f %9.1f %9s" $clock $scene $kind [llength $times] \
        $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high $skew]
    }
  }
}
lappend lines "the specification sets no limit on insertion delay or on skew over all registers"

set report [open $::env(REPORT_FILE) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
