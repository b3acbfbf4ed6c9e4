read_db $::env(BUILD_DIR)/results/asap7/omolon_tpr/base/1_synth.odb
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The outline was fixed at RTL freeze: a core of 324.864 x 203.04 um, north edge
# 1.6 times the side, which held the synthesized cells and macros of that RTL at
# 48% utilization. Edges are snapped so that rows (0.27) and the M4 and M5 track
# pitches (0.048) repeat at every macro corner. The starting utilization of the
# current netlist is reported.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set x_pitch 0.432
set y_pitch 2.16
set core_width 324.864
set core_height 203.04
set margin 2.16

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# MACROS
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master macros matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# A row of mirrored pairs: each MY macro faces the R0 macro after it across a
# pin channel, and neighbouring pairs stand back to back, halo to halo.
proc place_pairs {names x y channel gap} {
  global x_pitch y_pitch
  set y [snap $y $y_pitch]
  set orientations {MY R0}
  set index 0
  set placed {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set x [snap $x $x_pitch]
    set orientation [lindex $orientations [expr {$index % 2}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    lappend placed [list $name $x $y $orientation]
    set x [expr {$x + $width + ($index % 2 == 0 ? $channel : $gap)}]
    incr index
  }
  return $placed
}

proc row_width {names channel gap} {
  set width 0
  set index 0
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set width [expr {$width + [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$index < [llength $names] - 1} {
      set width [expr {$width + ($index % 2 == 0 ? $channel : $gap)}]
    }
    incr index
  }
  return $width
}

set halo 2.0
set back_to_back [expr {2 * $halo}]
set egress_channel 12.0
set tracker_channel 11.0
set north_band 20.0

set strings [find_macros fakeram7_64x256 *u_strings* 2]
set egress [find_macros fakeram7_256x256 *u_egress* 4]
set tracker [find_macros fakeregfile_128x64 *u_tracker* 8]

# Egress buffer along the south edge. Buffer 0 turns its pins west, to the open side of the row, buffers 1 and 2
# face each other across the one inner channel, and buffer 3 turns its pins east to a channel against the core
# edge: R0, MY, channel, R0, MY, channel. Nets from the egress cells west of the row reach buffer 0 without crossing
# it (R17b: 1,972 of 2,163 global-route overflows over buffer 0, with buffers 0 and 1 facing one channel).
proc place_row {names x y orientations gaps} {
  global x_pitch y_pitch
  set y [snap $y $y_pitch]
  set placed {}
  foreach name $names orientation $orientations gap $gaps {
    set inst [[ord::get_db_block] findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set x [snap $x $x_pitch]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    lappend placed [list $name $x $y $orientation]
    set x [expr {$x + $width + $gap}]
  }
  return $placed
}
set egress_gaps [list $back_to_back $egress_channel $back_to_back $egress_channel]
set egress_width 0
foreach name $egress gap $egress_gaps {
  set egress_width [expr {$egress_width + [[[$block findInst $name] getMaster] getWidth] / double($dbu) + $gap}]
}
set egress_x [expr {$core_x1 - $egress_width}]
set placement [place_row $egress [expr {ceil($egress_x / $x_pitch) * $x_pitch}] $core_y0 {R0 MY R0 MY} $egress_gaps]

# Tracker banks below the north-east pins, centred in the east half.
set tracker_width [row_width $tracker $tracker_channel $back_to_back]
set bank_height [expr {[[[$block findInst [lindex $tracker 0]] getMaster] getHeight] / double($dbu)}]
set tracker_x [expr {$core_x0 + 0.72 * $core_width - $tracker_width / 2}]
set tracker_y [expr {floor(($core_y1 - $north_band - $bank_height) / $y_pitch) * $y_pitch}]
lappend placement {*}[place_pairs $tracker $tracker_x $tracker_y $tracker_channel $back_to_back]

# String store against the west edge, pins east, stacked at mid height.
set string_height [expr {[[[$block findInst [lindex $strings 0]] getMaster] getHeight] / double($dbu)}]
set string_y [expr {$core_y0 + $core_height / 2 - $string_height - $halo}]
foreach name $strings {
  set y [snap $string_y $y_pitch]
  place_macro -macro_name $name -location [list $core_x0 $y] -orientation MY -exact
  lappend placement [list $name $core_x0 $y MY]
  set string_y [expr {$y + $string_height + $back_to_back}]
}

# KEEP-OUTS
# The halo is kept on every macro, and rows are cut under it, so no cell can
# stand in it. Row pieces shorter than the M5 strap pitch would get no supply
# and go too. Pin channels get a soft blockage: global placement keeps logic
# out, and the hold buffers placed later by timing repair still fit there.
set halo_dbu [expr {round($halo * $dbu)}]
foreach item $placement {
  set inst [$block findInst [lindex $item 0]]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 5.4

proc channel_blockages {names} {
  global halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {left right} $names {
    set left_box [[$block findInst $left] getBBox]
    set right_box [[$block findInst $right] getBBox]
    set x0 [expr {[$left_box xMax] / double($dbu) + $halo}]
    set x1 [expr {[$right_box xMin] / double($dbu) - $halo}]
    set y0 [expr {[$left_box yMin] / double($dbu) - $halo}]
    set y1 [expr {[$left_box yMax] / double($dbu) + $halo}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}
create_blockage -region [list [expr {[[[$block findInst [lindex $egress 1]] getBBox] xMax] / double($dbu) + $halo}] \
  [expr {$core_y0 - $halo}] [expr {[[[$block findInst [lindex $egress 2]] getBBox] xMin] / double($dbu) - $halo}] \
  [expr {$core_y0 + [[[$block findInst [lindex $egress 1]] getBBox] getDY] / double($dbu) + $halo}]] -soft
set east_box [[$block findInst [lindex $egress 3]] getBBox]
create_blockage -region [list [expr {[$east_box xMax] / double($dbu) + $halo}] [expr {$core_y0 - $halo}] $core_x1 \
  [expr {[$east_box yMax] / double($dbu) + $halo}]] -soft
channel_blockages $tracker

# REPORT
set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, area %.1f um2" [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}] \
  [expr {($core_x1 + $margin) * ($core_y1 + $margin)}]]
puts $report [format "core %.3f x %.3f um, area %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "standard cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report ""
puts $report [format "%-48s %-20s %-5s %10s %10s %10s %10s" instance master orient x0 y0 x1 y1]
foreach item $placement {
  set inst [$block findInst [lindex $item 0]]
  set box [$inst getBBox]
  puts $report [format "%-48s %-20s %-5s %10.3f %10.3f %10.3f %10.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

write_db $build/floorplan.odb
