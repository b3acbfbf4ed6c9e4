read_db $::env(BUILD_DIR)/placed.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(FLOW_SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers and doubles the hold buffers. Their clock pins are
# taken off the net here and hung on the register tree after it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match -nocase *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
set clocked_macros [lsort -unique [lmap item $macro_clock_pins {[[lindex $item 0] getInst] getName}]]
puts "macro clock pins taken off the tree: [llength $macro_clock_pins] on [llength $clocked_macros] SRAMs"
if {[llength $clocked_macros] != 14} {
  error "expected clock pins on 14 SRAMs, found them on [llength $clocked_macros]"
}

# CLOCK TREE
# The tree builder balances each gated branch against the clock's other sinks by the latency that timing reports
# for it. A generated clock hides the AXI4-Lite registers behind the divider's gate from that trace (CTS-0179), so
# the builder took them for unclocked and put 525 ps of delay buffers ahead of the gate. The generated clock is
# removed while the tree is built, so that clk_core is traced through the gate, and comes back with the SDC below.
delete_generated_clock [get_clocks clk_axil]

# Every clock pin of a cell is noted with its net before the tree is built.
set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net ne "NULL" && [$iterm isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK")} {
      lappend clock_pins [list $iterm [$net getName]]
    }
  }
}
puts "clock pins of cells before the tree: [llength $clock_pins]"

# Dummy loads are left out, since the tree builder picks an SLVT inverter
# that has no layout view (CTS-0118).
# The platform estimates clock wires at 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx12_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L

# CLOCK PINS LEFT WITHOUT A NET
# On run R8 the tree builder left the CLK pin of u_desc_queue/slot[2].u_string_gate/u_icg, a sink of clk, on no
# net, without a message, so 512 registers had no clock (sign-off's structure and crossings checks found it). Each
# clock pin that lost its net goes on the nearest leaf buffer of the net that it had, or back on that net when the
# tree gave it no leaf buffer. The pins are listed in reports/cts_orphan_clock_pins.txt.
proc nearest_leaf_net {net_name x y} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_leaf_* $name]} {
      continue
    }
    if {![regexp "^clkbuf_leaf_\[0-9\]+_(.*)\$" $name -> suffix]} {
      continue
    }
    if {$suffix ne [string map {/ _ \[ _ \] _ . _} $net_name] && $suffix ne $net_name} {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best [[$inst findITerm Y] getNet]
      set best_distance $distance
    }
  }
  return $best
}
set orphan_report [open $build/reports/cts_orphan_clock_pins.txt w]
set orphans 0
foreach item $clock_pins {
  lassign $item iterm net_name
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  incr orphans
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set target [nearest_leaf_net $net_name $x $y]
  if {$target eq ""} {
    set target [$block findNet $net_name]
  }
  if {$target eq "" || $target eq "NULL"} {
    error "[$inst getName]/[[$iterm getMTerm] getName] lost its clock net $net_name, and neither that net nor a leaf of it is left"
  }
  $iterm connect $target
  puts $orphan_report [format "%-56s %-4s was on %-32s now on %s" [$inst getName] [[$iterm getMTerm] getName] \
    $net_name [$target getName]]
}
puts $orphan_report "clock pins left without a net by the tree builder: $orphans"
close $orphan_report
puts "clock pins left without a net by the tree builder: $orphans"

# Each SRAM goes on the nearest leaf buffer of the ungated core clock.
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_clk$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend leaves [list [[$inst findITerm Y] getNet] $x $y]
  }
}
if {![llength $leaves]} {
  error "no leaf buffer of the ungated core clock was found"
}
set macro_report [open $build/reports/cts_macro_clocks.txt w]
foreach item $macro_clock_pins {
  lassign $item iterm net
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts $macro_report [format "%-40s %-6s %-28s %8.1f um" [$inst getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
close $macro_report

write_db $build/cts_tree.odb
