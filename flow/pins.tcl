read_db $::env(BUILD_DIR)/floorplan.odb
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Byte lane i of a stream is tdata[8i+7:8i] with tkeep[i].
proc byte_lanes {prefix} {
  set names {}
  for {set lane 0} {$lane < 64} {incr lane} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "${prefix}_tdata\[[expr {8 * $lane + $bit}]\]"
    }
    lappend names "${prefix}_tkeep\[$lane\]"
  }
  return $names
}

proc stream_controls {prefix} {
  set names {}
  foreach field {tvalid tready tlast tuser} {
    lappend names {*}[port_names ${prefix}_${field}*]
  }
  return $names
}

# NORTH EDGE
# Buses in pipeline order from west to east. The ingress controls follow its
# byte lanes toward the descriptor pins, and the egress mirrors that, so that
# byte lane 0 of fwd_out is the easternmost pin.
set north_buses [list \
  [concat [byte_lanes fwd_in] [stream_controls fwd_in]] \
  [port_names desc_*] \
  [port_names rev_in_*] \
  [port_names rev_out_*] \
  [concat [stream_controls fwd_out] [lreverse [byte_lanes fwd_out]]]]

# SOUTH EDGE
# West of the egress buffer, which stands on the south edge.
set south_pins [concat [port_names axil_*] \
  [port_names {clk rst_n irq clkdiv_phase scan_en scan_mode}]]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Every port on exactly one edge.
set placed_names [concat {*}$north_buses $south_pins]
if {[llength $placed_names] != [llength [lsort -unique $placed_names]]} {
  error "a port is assigned to more than one edge"
}
foreach port [get_ports *] {
  if {[lsearch -exact $placed_names [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no edge"
  }
}
if {[llength $placed_names] != [llength [get_ports *]]} {
  error "the pin lists name ports that the netlist does not have"
}

# PLACEMENT
# Pins alternate between M5 and M7 and sit on their layer's tracks.
set layers {M5 M7}
array set track_offset {M5 0.012 M7 0.016}
array set track_pitch {M5 0.048 M7 0.064}
array set pin_size {M5 {0.024 0.168} M7 {0.032 0.168}}

proc place_stretch {names x0 x1 y} {
  global layers track_offset track_pitch pin_size
  set count [llength $names]
  set step [expr {($x1 - $x0) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set x [expr {$x0 + ($index + 0.5) * $step}]
    set x [expr {$track_offset($layer) + round(($x - $track_offset($layer)) / $track_pitch($layer)) * $track_pitch($layer)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $pin_size($layer) \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Each north bus gets a stretch in proportion to its pin count, with a gap of
# 2 um between buses and 5 um kept clear at each corner.
set corner 5.0
set gap 2.0
set north_count [llength [concat {*}$north_buses]]
set north_free [expr {$die_x1 - $die_x0 - 2 * $corner - $gap * ([llength $north_buses] - 1)}]
set x [expr {$die_x0 + $corner}]
foreach bus $north_buses {
  set length [expr {$north_free * [llength $bus] / $north_count}]
  place_stretch $bus $x [expr {$x + $length}] $die_y1
  set x [expr {$x + $length + $gap}]
}

set egress_west $die_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set egress_west [expr {min($egress_west, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
place_stretch $south_pins [expr {$die_x0 + $corner}] [expr {$egress_west - $corner}] $die_y0

# NORTH PIN ORDER
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend rows [list $center [$bterm getName] [[$box getTechLayer] getName]]
      }
    }
  }
}
set order_file [open $::env(BUILD_DIR)/pin_order.txt w]
puts $order_file [format "%-5s %5s %-24s %-5s %10s" edge order pin layer x_um]
set order 0
foreach row [lsort -real -index 0 $rows] {
  lassign $row center name layer
  puts $order_file [format "%-5s %5d %-24s %-5s %10.3f" north $order $name $layer $center]
  incr order
}
close $order_file

write_db $::env(BUILD_DIR)/pins.odb
