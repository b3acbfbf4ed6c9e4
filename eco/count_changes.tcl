# INSTANCES OF BOTH DATABASES
# Fill and decap are placed again after every round and carry no logic, so they are left out.
proc count_records {file_name} {
  # printed before the exit, so that the message also reaches the log
  if {![file readable $file_name]} {
    puts "FAIL database $file_name cannot be read"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file_name
  set block [[$db getChip] getBlock]
  set records {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set records [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  odb::dbDatabase_destroy $db
  return $records
}

set base [count_records $::env(COUNT_BASE)]
set changed [count_records $::env(COUNT_DB)]

# COMPARISON
# An instance counts once, under the first of: added, removed, re-mastered (resized or another Vt), moved. Those
# four make the total that the limit binds. An instance whose pins now meet other nets (a buffer put in front of it,
# a pin swap) is listed as reconnected but not counted, because the instance itself is unchanged.
set counts [dict create added 0 removed 0 remastered 0 moved 0 reconnected 0]
set names {}
dict for {name record} $changed {
  lassign $record master location orient pins
  if {![dict exists $base $name]} {
    set kind added
  } else {
    lassign [dict get $base $name] base_master base_location base_orient base_pins
    if {$master ne $base_master} {
      set kind remastered
    } elseif {$location ne $base_location || $orient ne $base_orient} {
      set kind moved
    } elseif {$pins ne $base_pins} {
      set kind reconnected
    } else {
      continue
    }
  }
  dict incr counts $kind
  lappend names "$kind $name"
}
dict for {name record} $base {
  if {![dict exists $changed $name]} {
    dict incr counts removed
    lappend names "removed $name"
  }
}

# REPORT
set total [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts remastered]
                 + [dict get $counts moved]}]
set limit $::env(COUNT_LIMIT)
set lines [list "base $::env(COUNT_BASE)" "database $::env(COUNT_DB)" \
  [format "%-12s %8s" kind instances]]
foreach kind {added removed remastered moved} {
  lappend lines [format "%-12s %8d" $kind [dict get $counts $kind]]
}
lappend lines [format "%-12s %8d" total $total]
lappend lines [format "%-12s %8d   (not counted)" reconnected [dict get $counts reconnected]]
if {$limit eq ""} {
  lappend lines "no limit given, figures only"
} elseif {$total <= $limit} {
  lappend lines "PASS $total changed instances, limit $limit"
} else {
  lappend lines "FAIL $total changed instances, limit $limit"
}
set report [open $::env(COUNT_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
set list_file [open [file rootname $::env(COUNT_REPORT)]_instances.txt w]
puts $list_file [join [lsort $names] "\n"]
close $list_file
if {$limit ne "" && $total > $limit} {
  exit 1
}
