read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# OUTLINE AND UTILIZATION
# The outline is fixed. The netlist of the current RTL starts at 51.9% of its
# core (48% at the RTL that fixed the outline). Scan, port buffers and repair
# add cells after that, so the placed design may stand up to 10 points above the
# start, and never more than 2 points below it.
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.6) > 0.02} {
  fail [format "core aspect %.3f, not 1.6" $aspect]
}
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used_area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 49.9 || $utilization > 61.9} {
  fail [format "utilization %.1f%% is outside 49.9%% to 61.9%%" $utilization]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 14} {
  fail "[llength $macros] macros, not 14"
}

set halo_min [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name is turned to $orient, only R0 and MY are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
    lappend keepouts [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[$halo xMin] < $halo_min || [$halo yMin] < $halo_min || [$halo xMax] < $halo_min || [$halo yMax] < $halo_min} {
    fail "$name has a halo under 2 um"
  }
  lappend keepouts [list $name [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

# Keep-outs may touch, halo to halo, but never overlap.
foreach first $keepouts {
  foreach second $keepouts {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "the keep-outs of $name_a and $name_b overlap"
    }
  }
}

# No cell and no row inside a keep-out.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cx0 [$box xMin]
  set cy0 [$box yMin]
  set cx1 [$box xMax]
  set cy1 [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {$cx0 < $x1 && $x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} {
      if {$intruders < 10} {
        fail "[$inst getName] stands in the keep-out of $name"
      }
      incr intruders
    }
  }
}
if {$intruders >= 10} {
  fail "$intruders cells in macro keep-outs in all"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "row [$row getName] runs under the keep-out of $name"
    }
  }
}

# Every macro's pins are on its west edge in R0 and its east edge in MY. The
# space in front of them, up to the next macro or the core edge, must be a
# channel of at least 10 um.
set channel_min [expr {round(10.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] eq "MY"} {
    set front [$core xMax]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        set front [expr {min($front, [$other_box xMin])}]
      }
    }
    set channel [expr {$front - [$box xMax]}]
  } else {
    set front [$core xMin]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMax] <= [$box xMin] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        set front [expr {max($front, [$other_box xMax])}]
      }
    }
    set channel [expr {[$box xMin] - $front}]
  }
  if {$channel < $channel_min} {
    fail [format "%s faces a pin channel of %.2f um" $name [um $channel]]
  }
}

# PIN SIDES
# Wide buses on the north edge in pipeline order from west to east, the rest
# on the south edge.
set north_buses {fwd_in desc rev_in rev_out fwd_out}
array set bus_west {}
array set bus_east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M5 M7}} {
    fail "$name is on $layer"
  }
  set bus [lindex [regexp -inline {^(fwd_in|desc|rev_in|rev_out|fwd_out)_} $name] 1]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$bus ne ""} {
    if {[$box yMax] != [$die yMax]} {
      fail "$name is not on the north edge"
    }
    if {![info exists bus_west($bus)]} {
      set bus_west($bus) $center
      set bus_east($bus) $center
    }
    set bus_west($bus) [expr {min($bus_west($bus), $center)}]
    set bus_east($bus) [expr {max($bus_east($bus), $center)}]
  } elseif {[$box yMin] != [$die yMin]} {
    fail "$name is not on the south edge"
  }
}
foreach west [lrange $north_buses 0 end-1] east [lrange $north_buses 1 end] {
  if {![info exists bus_east($west)] || ![info exists bus_west($east)]} {
    fail "bus $west or $east has no pins"
  } elseif {$bus_east($west) >= $bus_west($east)} {
    fail "bus $west is not west of bus $east"
  }
}

proc pin_x {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {[pin_x {fwd_in_tdata[0]}] >= [pin_x {fwd_in_tdata[511]}]} {
  fail "fwd_in byte lane 0 is not at the west end"
}
if {[pin_x {fwd_out_tdata[0]}] <= [pin_x {fwd_out_tdata[511]}]} {
  fail "fwd_out byte lane 0 is not at the east end"
}

# ROUTING LAYERS
# Signals route on M2 to M7, and M8 and M9 carry the supply alone.
set tech [ord::get_db_tech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$min_layer ne "M2" || $max_layer ne "M7"} {
  fail "signal routing layers are $min_layer to $max_layer, not M2 to M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getSWires]] > 0} {
    fail "signal net [$net getName] has special wiring"
  }
}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "no $net_name supply pins"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "$net_name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# SCAN CHAINS
# Every flop but the synchronizers is a scan flop. Each chain runs from
# scan_in[i] to scan_out[i] through buffers and inverters that repair may
# have added. A flop on a chain may also drive output ports of its own.
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDF)} $master_name] && ![regexp {/u_[a-z]+_sync/stage[12]_reg} [$inst getName]]} {
    fail "[$inst getName] is a $master_name outside a synchronizer"
  }
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Loads of a net, looking through repeaters: scan flop pins and ports.
proc loads_of {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set chain_lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next_flops {}
    set next_ports {}
    foreach load [loads_of $net] {
      if {[string match *dbBTerm* $load]} {
        lappend next_ports [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next_flops [$load getInst]
      }
    }
    set at_end [expr {"scan_out\[$chain\]" in $next_ports}]
    if {[llength $next_flops] == 1 && !$at_end} {
      set last [lindex $next_flops 0]
      set net [[$last findITerm QN] getNet]
      incr length
      if {$net eq "NULL" || $length > $scan_flops} {
        fail "chain $chain breaks at [$last getName]"
        break
      }
    } elseif {[llength $next_flops] == 0 && $at_end} {
      break
    } else {
      fail "chain $chain forks or ends after $length flops: [llength $next_flops] scan inputs, ports {$next_ports}"
      break
    }
  }
  if {$last ne "" && [regexp {_sync/stage1_reg} [$last getName]]} {
    fail "chain $chain ends on a synchronizer's first stage"
  }
  lappend chain_lengths $length
  incr chained $length
}
puts "chain lengths: $chain_lengths"
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
if {$longest == 0 || $longest - $shortest > 0.05 * $longest} {
  fail "chains of $shortest to $longest flops are not within 5%"
}

# Every scan enable comes from scan_en.
set enabled 0
foreach load [loads_of [[$block findBTerm scan_en] getNet]] {
  if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SE" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
    incr enabled
  }
}
if {$enabled != $scan_flops} {
  fail "$enabled of $scan_flops scan enables come from scan_en"
}

# VERDICT
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
