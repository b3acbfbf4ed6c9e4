# Shared by the repair sessions on the routed database (flow/postroute_setup.tcl, postroute_hold.tcl), after
# setup.tcl with one corner loaded.
set block [ord::get_db_block]
set out_dir $::env(POSTROUTE_DIR)
set stage $::env(POSTROUTE_NAME)
file mkdir $out_dir/reports
if {[llength $flow_corners] != 1} {
  error "a repair session on the routed database loads one corner, not '$flow_corners'"
}

# PARASITICS
# Sign-off's own extraction of the start database. Nets that an earlier session of the stage made or changed are
# not in it and carry no wire parasitics until the next extraction.
set spef_file $::env(POSTROUTE_SPEF)/[dict get {slow SS fast FF} $flow_corners].spef
if {![file readable $spef_file]} {
  error "sign-off parasitics $spef_file cannot be read"
}
read_spef -corner $flow_corners $spef_file

# CONSTRAINTS
# CORE_PERIOD_PS, when set, gives the clock period to the SDC (877 for the ECO revision).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/../constraints/scan_ports.sdc
set_propagated_clock [all_clocks]

# TIMING REPORT
proc postroute_timing {report title} {
  set file [open $report a]
  puts $file "== $title"
  puts $file "failing setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
  puts $file "max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
  close $file
  report_worst_slack -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
}

# CHANGE RECORD
# Every instance by master, place and connections, so that the end of the session can name what changed.
proc postroute_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $snapshot
}

# Writes the changed instances and the nets whose pins changed, as a record of the session (the route session
# routes every net again, flow/postroute.tcl), and returns the counts. A net is listed when one of its instances was
# added, removed, resized or moved, or when its pins changed.
proc postroute_changes {block before after file_name} {
  set counts [dict create added 0 removed 0 resized 0 moved 0 reconnected 0]
  set nets {}
  set insts {}
  dict for {name record} $after {
    lassign $record master location orient pins
    if {![dict exists $before $name]} {
      dict incr counts added
    } else {
      lassign [dict get $before $name] old_master old_location old_orient old_pins
      if {$master ne $old_master} {
        dict incr counts resized
      } elseif {$location ne $old_location || $orient ne $old_orient} {
        dict incr counts moved
      } elseif {$pins ne $old_pins} {
        dict incr counts reconnected
      } else {
        continue
      }
      foreach {pin net} $old_pins {
        dict set nets $net 1
      }
    }
    lappend insts $name
    foreach {pin net} $pins {
      dict set nets $net 1
    }
  }
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
      foreach {pin net} [lindex $record 3] {
        dict set nets $net 1
      }
    }
  }
  set file [open $file_name w]
  foreach name $insts {
    puts $file "instance $name"
  }
  foreach name [lsort [dict keys $nets]] {
    if {[$block findNet $name] ne "NULL"} {
      puts $file "net $name"
    }
  }
  close $file
  return $counts
}

# LEGALIZATION OF THE CHANGED CELLS
# Cells that the session did not touch are locked while the placer runs, so that only new and resized cells move.
proc postroute_legalize {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
