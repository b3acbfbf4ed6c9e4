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

# GATED LEAF BUFFERS
# The tree builder puts the root of each gate's subtree at the middle of its registers. The registers of one egress
# entry (16, 6 and 52 behind its three gates) lie along the whole band, so in R14 the 507 entry subtrees all started
# near (190, 140) um and crossed the band side by side: the global route stopped on an edge used 3,621 times against
# 3,300 (GRT-0228), with the entries' gated clock nets as its sources. Copies of the gates (214185e, R15) moved the
# roots to the copies but added 1,939 gates, an enable net to every copy (-697.0 ps before repair) and 6,236 clock
# buffers, and the band could no longer be legalized (DPL-0036 on 300 and 325 cells in R15 and R15b).
# Here the subtree of every gate whose registers spread over more than 30 um, or number more than 48, is built
# without a middle: the registers are split into groups of at most 48 within 30 um, each group gets a leaf buffer
# at its own centre, and one BUFx24 beside the gate drives the leaf buffers. The gate stays where placement put it,
# so the trunks start at as many points as there are gates, and the enable keeps its one load. The tree builder
# skips these nets and builds the tree down to the gates' clock pins. The divider's gate carries clk_axil and is
# left to the tree builder.
proc split_by_place {points size extent} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && max($width, $height) <= $extent} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set middle [expr {[llength $points] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$middle - 1}]] $size $extent] \
                 [split_by_place [lrange $sorted $middle end] $size $extent]]
}

set leaf_extent [expr {30 * $dbu}]
set leaf_size 48
set trunk_size 8
set middle_buffers 0
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_medium [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaf_small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach master [list $leaf_master $leaf_medium $leaf_small $trunk_master] {
  if {$master eq "NULL"} {
    error "a leaf or trunk buffer (BUFx4, BUFx8, BUFx12, BUFx24 of the L library) is not in the libraries"
  }
}
set skipped_nets {}
set built_gates 0
set leaf_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "u_clock_reset/u_axil_gate/u_icg"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
  }
  set groups [split_by_place $points $leaf_size $leaf_extent]
  if {[llength $groups] == 1} {
    continue
  }
  incr built_gates
  lassign [$inst getLocation] gate_x gate_y
  # Names without backslashes or brackets: the tree builder matches its skip list word by word.
  set base [string map {\\ "" / _ [ _ ] _ . _} [$inst getName]]
  set trunk [odb::dbInst_create $block $trunk_master "gtrunk_$base"]
  $trunk setLocation $gate_x $gate_y
  $trunk setPlacementStatus PLACED
  [$trunk findITerm A] connect $gated_net
  set trunk_net [odb::dbNet_create $block "gtrunk_net_$base"]
  $trunk_net setSigType CLOCK
  [$trunk findITerm Y] connect $trunk_net
  # The gated net now has the trunk buffer as its one load, which the tree builder leaves alone (CTS-0041).
  lappend skipped_nets [$trunk_net getName]
  set index 0
  set leaf_points {}
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    # The leaf's size follows its load: BUFx12 leaves took 807 um2, 6% of the egress band, in R16b, where most
    # leaves drive 5 to 10 registers.
    set size [llength $group]
    set master [expr {$size <= 12 ? $leaf_small : ($size <= 24 ? $leaf_medium : $leaf_master)}]
    set leaf [odb::dbInst_create $block $master "gleaf_${index}_$base"]
    $leaf setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $trunk_net
    set leaf_net [odb::dbNet_create $block "gleaf_net_${index}_$base"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend skipped_nets [$leaf_net getName]
    lappend leaf_points [list [$leaf findITerm A] {*}[$leaf getLocation]]
    incr leaf_buffers
    incr index
  }
  # A trunk with more than 8 leaves (the checksum's stage gate has 24 across the die, with 250 ps of slew at the
  # far leaf in the first try) gets a middle level: the leaves are split into groups of at most 8, each behind a
  # BUFx24 at its own centre. On R14's placement 128 gates get 304 middle buffers; 107 of those gates are egress
  # entry gates with 9 to 12 leaves (366 of the 507 entry gates get leaves, 6.2 on average).
  if {[llength $leaf_points] > $trunk_size} {
    set middle 0
    foreach group [split_by_place $leaf_points $trunk_size [expr {1000000 * $dbu}]] {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      set mid [odb::dbInst_create $block $trunk_master "gmid_${middle}_$base"]
      $mid setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
      $mid setPlacementStatus PLACED
      [$mid findITerm A] connect $trunk_net
      set mid_net [odb::dbNet_create $block "gmid_net_${middle}_$base"]
      $mid_net setSigType CLOCK
      [$mid findITerm Y] connect $mid_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $mid_net
      }
      lappend skipped_nets [$mid_net getName]
      incr middle_buffers
      incr middle
    }
  }
}
puts "gates with leaf buffers of their own: $built_gates, leaf buffers: $leaf_buffers, middle buffers: $middle_buffers,\
  nets left to them: [llength $skipped_nets]"
detailed_placement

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
# No non-default rules: with the gate copies the builder gave 6,627 clock nets double spacing, and the global router
# then spent over 30 minutes taking them off one at a time in the egress band (GRT-0273); without them that tree
# routed with 376 overflows in six minutes.
set_cts_config -skip_nets $skipped_nets
# With the gates' subtrees left out, the builder's own latency balancing put 2,116 delay buffers (535 of them in the
# middle of the egress band) ahead of the other branches in the first try. A derate of 0 cuts that to 1,610 on R14's
# placement; it does not turn the balancing off. Taking those 1,610 out after the tree raised the register mean
# (541.3 against 523.9 ps, placement estimate), so they stay, and the balance step that follows moves the gates.
set_cts_config -delay_buffer_derate 0
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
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
