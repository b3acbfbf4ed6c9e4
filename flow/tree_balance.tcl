read_db $::env(BUILD_DIR)/cts_tree.odb
# FLOW_CORNERS = slow: the branches are balanced at the slow corner alone.
source $::env(FLOW_DIR)/setup.tcl
if {$flow_corners ne "slow"} {
  error "the tree balance step runs with FLOW_CORNERS = slow, not '$flow_corners'"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/../constraints/scan_ports.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE AND GATE GROUPS
# Each clock gate's group is the registers that its output reaches through buffers alone; a gate behind another
# gate (the AXI4-Lite staging gates behind the divider's gate) has a group of its own. The nets that clk_core
# reaches ahead of every gate are the points that a gate may be moved to.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set master [get_name [[$pin instance] cell]]
  if {![string match ICG* $master] && ![string match fake* $master]} {
    dict set register_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
}

proc walk_tree {net gate} {
  global gate_parent gate_registers tap_nets
  if {$gate eq ""} {
    lappend tap_nets $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      dict set gate_parent [$inst getName] $gate
      dict set gate_registers [$inst getName] {}
      set out [$inst findITerm GCLK]
      if {[$out getNet] ne "NULL"} {
        walk_tree [$out getNet] [$inst getName]
      }
    } elseif {[$master isBlock]} {
      continue
    } elseif {[$master isSequential]} {
      dict lappend gate_registers $gate [$inst getName]
    } else {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          walk_tree [$out getNet] $gate
        }
      }
    }
  }
}
set gate_parent {}
set gate_registers {}
set tap_nets {}
walk_tree [[$block findBTerm clk] getNet] ""
set gates [lsearch -all -inline -not [dict keys $gate_registers] ""]
puts "clock gates: [llength $gates], tap nets ahead of the gates: [llength $tap_nets]"

# ARRIVALS
# The late arrival of the rising clock at the slow corner, in ps. Offsets are taken from the mean over clk_core's
# registers, as the port budgets are.
proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc measure {} {
  global register_pins gate_registers gates core_mean offset axil_mean odb_edited
  # Nets edited through odb are estimated afresh, and the divided clock's latency is taken again.
  if {$odb_edited} {
    estimate_parasitics -placement
    set odb_edited 0
  }
  sta::update_generated_clks
  sta::find_timing
  set core_sum 0.0
  set core_count 0
  set axil_sum 0.0
  set axil_count 0
  set arrival {}
  dict for {name pin} $register_pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    dict set arrival $name $time
    if {[regexp {\S+ clk_core \^ \(clock prop\)} [$path tag]]} {
      set core_sum [expr {$core_sum + $time}]
      incr core_count
    } else {
      set axil_sum [expr {$axil_sum + $time}]
      incr axil_count
    }
  }
  set core_mean [expr {$core_sum / $core_count}]
  set axil_mean [expr {$axil_count ? $axil_sum / $axil_count : 0.0}]
  set offset {}
  foreach gate $gates {
    set sum 0.0
    set count 0
    foreach name [dict get $gate_registers $gate] {
      if {[dict exists $arrival $name]} {
        set sum [expr {$sum + [dict get $arrival $name]}]
        incr count
      }
    }
    if {$count} {
      dict set offset $gate [expr {$sum / $count - $core_mean}]
    }
  }
}

# The gates in a clock net's fan-out, nested ones included.
proc gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend found [$inst getName]
      set out [$inst findITerm GCLK]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[gates_below [$out getNet]]
      }
    } elseif {![$master isSequential] && ![$master isBlock]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[gates_below [$out getNet]]
      }
    }
  }
  return $found
}

proc excess {} {
  global offset limit_ps
  set total 0.0
  dict for {gate off} $offset {
    set total [expr {$total + max(0.0, abs($off) - $limit_ps)}]
  }
  return $total
}

proc outside {} {
  global offset limit_ps
  set names {}
  dict for {gate off} $offset {
    if {abs($off) > $limit_ps} {
      lappend names $gate
    }
  }
  return $names
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# A move is kept when the measured excess over the limit falls and no gate that was within the limit leaves it by
# more than 5 ps. Gates close to the limit cross it by a few ps as soon as the late branches pull the mean down,
# and are taken up in the next pass.
proc keep_move {before_excess before_outside} {
  global offset limit_ps
  foreach gate [outside] {
    if {$gate ni $before_outside && abs([dict get $offset $gate]) > $limit_ps + 5.0} {
      return 0
    }
  }
  return [expr {[excess] < $before_excess - 1.0}]
}

set odb_edited 0
set limit_ps 40.0
measure
set report [open $build/reports/tree_balance.txt w]
proc note {line} {
  global report
  puts $line
  puts $report $line
}
note [format "before: clk_core register mean %.1f ps, clk_axil %.1f ps, %d gates outside %.0f ps" \
  $core_mean $axil_mean [llength [outside]] $limit_ps]
foreach gate [lsort [outside]] {
  note [format "  %-56s %+7.1f ps" $gate [dict get $offset $gate]]
}

# MOVES
# Late gates first lose delay ahead of them, then early or still late gates are moved to another point of the tree.
# Each move is measured before the next is chosen, since the first net up a chain can overshoot by more than the
# branch was off (run H1).
set moves 0
set removed_buffers 0
set retapped_gates 0
for {set pass 0} {$pass < 6} {incr pass} {
  set worklist [lsort -real -decreasing -index 1 [lmap gate [outside] {list $gate [expr {abs([dict get $offset $gate])}]}]]
  if {![llength $worklist]} {
    break
  }
  set progress 0
  foreach item $worklist {
    set gate [lindex $item 0]
    if {![dict exists $offset $gate] || abs([dict get $offset $gate]) <= $limit_ps} {
      continue
    }
    set off [dict get $offset $gate]
    set clock_iterm [[$block findInst $gate] findITerm CLK]
    set moved 0

    # DELAY BUFFERS AHEAD OF A LATE GATE
    # A buffer is a candidate when its own delay brings the gate back within the limit and leaves every other gate
    # behind it inside too, and when its loads and the rest of its input net come to at most 16 pins. Buffers that
    # drive an SRAM clock pin stay, to keep the SRAMs on their leaf nets.
    if {$off > $limit_ps} {
      set candidates {}
      set net [$clock_iterm getNet]
      for {set depth 0} {$depth < 40} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
          break
        }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
          break
        }
        set input [$buffer findITerm A]
        set has_sram 0
        foreach load [$net getITerms] {
          if {[[[$load getInst] getMaster] isBlock]} {
            set has_sram 1
          }
        }
        set delay [expr {[pin_arrival [get_pins [$buffer getName]/Y]] - [pin_arrival [get_pins [$buffer getName]/A]]}]
        set worst 0.0
        foreach other [gates_below $net] {
          if {[dict exists $offset $other]} {
            set worst [expr {max($worst, abs([dict get $offset $other] - $delay))}]
          }
        }
        set merged [expr {[llength [$net getITerms]] + [llength [[$input getNet] getITerms]] - 3}]
        if {!$has_sram && $merged <= 16 && $worst <= $limit_ps - 5.0} {
          lappend candidates [list $buffer $delay $worst]
        }
        set net [$input getNet]
      }
      foreach candidate [lsort -real -index 2 $candidates] {
        lassign $candidate buffer delay worst
        set name [$buffer getName]
        set master [[$buffer getMaster] getName]
        lassign [$buffer getLocation] x y
        set in_net [[$buffer findITerm A] getNet]
        set out_net [[$buffer findITerm Y] getNet]
        set in_name [$in_net getName]
        set out_name [$out_net getName]
        set load_pins {}
        foreach load [$out_net getITerms] {
          if {[$load getIoType] eq "INPUT"} {
            lappend load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
          }
        }
        set before_excess [excess]
        set before_outside [outside]
        if {$odb_edited} {
          estimate_parasitics -placement
          set odb_edited 0
        }
        remove_buffers [get_cells $name]
        measure
        if {[keep_move $before_excess $before_outside]} {
          note [format "%-56s removed %s (%.1f ps): %+.1f to %+.1f ps" $gate $name $delay $off \
            [dict get $offset $gate]]
          incr removed_buffers
          set moved 1
          break
        }
        # Put the buffer back. The tool keeps either net of a removed buffer, so the new one takes the other name.
        set new_name [expr {[$block findNet $out_name] eq "NULL" ? $out_name : $in_name}]
        insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $load_pins 0]] \
          -load_pins $load_pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name $name -net_name $new_name
        measure
      }
    }

    # ANOTHER POINT OF THE TREE
    # A gate directly on clk_core's tree can take its clock from any tap net ahead of the gates. The candidates are
    # nets whose driver lies within reach_um of the gate and whose arrival, with the gate's own delay to its
    # registers, puts the registers nearest the mean; they are tried in that order.
    if {!$moved && [dict get $gate_parent $gate] eq ""} {
      set reach_um 30.0
      set gate_inst [$block findInst $gate]
      lassign [$gate_inst getLocation] gate_x gate_y
      set clock_arrival [pin_arrival [get_pins $gate/CLK]]
      set wanted [expr {$clock_arrival - $off}]
      set current_net [$clock_iterm getNet]
      set candidates {}
      foreach net $tap_nets {
        if {$net eq $current_net || [llength [$net getBTerms]]} {
          continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [llength [$net getITerms]] > 16} {
          continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance > $reach_um} {
          continue
        }
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        # about 0.2 ps per um of clock wire
        set predicted [expr {[pin_arrival $driver_pin] + 0.2 * $distance - $wanted}]
        if {abs($predicted) < min(abs($off) - 10.0, $limit_ps)} {
          lappend candidates [list $net $predicted $distance]
        }
      }
      foreach candidate [lrange [lsort -real -index 1 [lmap item $candidates \
                                 {lreplace $item 1 1 [expr {abs([lindex $item 1])}]}]] 0 2] {
        lassign $candidate net predicted distance
        set before_excess [excess]
        set before_outside [outside]
        set before_state [list $core_mean $axil_mean $offset]
        $clock_iterm disconnect
        $clock_iterm connect $net
        set odb_edited 1
        measure
        puts [format "tried %s on %s: %.1f ps off the mean predicted, %+.1f measured" $gate [$net getName] $predicted \
          [dict get $offset $gate]]
        if {[keep_move $before_excess $before_outside]} {
          note [format "%-56s moved from %s to %s (%.1f um): %+.1f to %+.1f ps" $gate [$current_net getName] \
            [$net getName] $distance $off [dict get $offset $gate]]
          incr retapped_gates
          set moved 1
          break
        }
        $clock_iterm disconnect
        $clock_iterm connect $current_net
        set odb_edited 1
        lassign $before_state core_mean axil_mean offset
      }
    }

    if {$moved} {
      incr moves
      set progress 1
    } else {
      note [format "%-56s %+.1f ps, no move kept" $gate $off]
    }
  }
  if {!$progress} {
    break
  }
}

# EMPTY BRANCHES
# A buffer left without loads by the moves is taken out with its net.
set emptied 1
while {$emptied} {
  set emptied 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    set in [$inst findITerm A]
    if {[$in getNet] eq "NULL" || [[$in getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$out getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      continue
    }
    note "removed [$inst getName], which has no loads left"
    $in disconnect
    $out disconnect
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed_buffers
    set emptied 1
  }
}

estimate_parasitics -placement
measure
note [format "after %d moves (%d buffers removed, %d gates moved): clk_core register mean %.1f ps, clk_axil %.1f ps, %d gates outside %.0f ps" \
  $moves $removed_buffers $retapped_gates $core_mean $axil_mean [llength [outside]] $limit_ps]
foreach gate [lsort [outside]] {
  note [format "  %-56s %+7.1f ps" $gate [dict get $offset $gate]]
}
close $report

detailed_placement
check_placement -verbose
global_connect
write_db $build/tree_balance.odb
