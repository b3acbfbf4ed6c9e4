read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# NORTH PINS, WEST TO EAST
# Supply pins on M9 share the edge and are left out of the order.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] \
          [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
      }
    }
  }
}
set pins [lsort -integer -index 0 $pins]
if {[llength $pins] == 0} {
  error "no pins on the north edge of $::env(REPORT_DB)"
}

proc pin_fields {name} {
  if {[regexp {^(fwd_in|desc|rev_in|rev_out|fwd_out)_([a-z0-9_]+)(?:\[([0-9]+)\])?$} $name -> bus signal bit]} {
    return [list $bus $signal [expr {$bit eq "" ? "-" : $bit}]]
  }
  return [list - $name -]
}

set order_file [open $::env(REPORT_FILE) w]
puts $order_file "# North pins of omolon_tpr, west to east, generated from [file tail $::env(REPORT_DB)] by reports/pin_order.tcl"
puts $order_file [format "%5s  %-22s %-8s %-8s %4s  %-5s %10s" order pin bus signal bit layer x_um]
set order 0
foreach pin $pins {
  lassign $pin center name layer
  puts $order_file [format "%5d  %-22s %-8s %-8s %4s  %-5s %10.3f" $order $name {*}[pin_fields $name] $layer [um $center]]
  incr order
}
close $order_file
puts "[llength $pins] north pins written to $::env(REPORT_FILE)"

# BUS STRETCHES
# Buses run fwd_in, desc, rev_in, rev_out, fwd_out from the west, each on a
# stretch of its own, 2 um apart and 5 um clear of the corners.
set buses {fwd_in desc rev_in rev_out fwd_out}
proc bus_of {name} {
  foreach bus {fwd_in desc rev_in rev_out fwd_out} {
    if {[string match ${bus}_* $name]} {
      return $bus
    }
  }
  return ""
}

set runs {}
set previous ""
foreach pin $pins {
  set bus [bus_of [lindex $pin 1]]
  if {$bus eq ""} {
    fail "[lindex $pin 1] is on the north edge but belongs to no north bus"
    continue
  }
  if {$bus ne $previous} {
    lappend runs [list $bus $pin $pin]
  } else {
    lset runs end 2 $pin
  }
  set previous $bus
}
if {[lmap run $runs {lindex $run 0}] ne $buses} {
  fail "north buses run [lmap run $runs {lindex $run 0}] from the west, not $buses"
}
for {set index 1} {$index < [llength $runs]} {incr index} {
  set gap [um [expr {[lindex $runs $index 1 3] - [lindex $runs [expr {$index - 1}] 2 4]}]]
  if {$gap < 2.0} {
    fail [format "%.3f um between %s and %s, less than 2 um" $gap \
      [lindex $runs [expr {$index - 1}] 0] [lindex $runs $index 0]]
  }
}
set west_clear [um [expr {[lindex $pins 0 3] - [$die xMin]}]]
set east_clear [um [expr {[$die xMax] - [lindex $pins end 4]}]]
if {$west_clear < 5.0 || $east_clear < 5.0} {
  fail [format "corners clear by %.3f um (west) and %.3f um (east), less than 5 um" $west_clear $east_clear]
}

# Every port of a north bus must be on the north edge.
set north_names [lmap pin $pins {lindex $pin 1}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[bus_of $name] ne "" && [lsearch -exact $north_names $name] < 0} {
    fail "$name is not on the north edge"
  }
}

# LAYERS
# Pins alternate between M5 and M7 along each bus.
foreach bus $buses {
  set layers [lmap pin $pins {expr {[bus_of [lindex $pin 1]] eq $bus ? [lindex $pin 2] : [continue]}}]
  set index 0
  foreach layer $layers {
    if {$layer ni {M5 M7}} {
      fail "a $bus pin is on $layer, not M5 or M7"
    } elseif {$index > 0 && $layer eq [lindex $layers [expr {$index - 1}]]} {
      fail "$bus pins $index and [expr {$index - 1}] from the west are both on $layer"
    }
    incr index
  }
}

# BYTE LANES
# Lane 0 comes first from the west for fwd_in and first from the east for
# fwd_out, eight data bits then the keep bit, with the stream controls last.
proc lane_order {prefix} {
  set names {}
  for {set lane 0} {$lane < 64} {incr lane} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "${prefix}_tdata\[[expr {8 * $lane + $bit}]\]"
    }
    lappend names "${prefix}_tkeep\[$lane\]"
  }
  return $names
}

foreach {bus direction} {fwd_in west fwd_out east} {
  set names [lmap name $north_names {expr {[bus_of $name] eq $bus ? $name : [continue]}}]
  if {$direction eq "east"} {
    set names [lreverse $names]
  }
  set expected [lane_order $bus]
  set lanes [lrange $names 0 [expr {[llength $expected] - 1}]]
  if {$lanes ne $expected} {
    for {set index 0} {$index < [llength $expected]} {incr index} {
      if {[lindex $lanes $index] ne [lindex $expected $index]} {
        fail "$bus pin $index from the $direction is [lindex $lanes $index], expected [lindex $expected $index]"
        break
      }
    }
  }
  foreach name [lrange $names [llength $expected] end] {
    if {![regexp "^${bus}_(tvalid|tready|tlast|tuser)" $name]} {
      fail "$name sits among the $bus stream controls"
    }
  }
}

if {$failures} {
  puts "FAIL north pin order, $failures faults"
  exit 1
}
puts "PASS north pin order, [llength $pins] pins"
