read_db $::env(BUILD_DIR)/hold_scan.odb
# FLOW_CORNERS = slow: this session loads the slow corner alone.
source $::env(FLOW_DIR)/setup.tcl
if {$flow_corners ne "slow"} {
  error "the hold guard step runs with FLOW_CORNERS = slow, not '$flow_corners'"
}

# SETUP GUARD FOR HOLD REPAIR
# Hold is repaired with the fast corner alone (flow/hold.tcl), which cannot see setup at the slow corner. Every net on
# the worst setup path to each endpoint with less than guard_ps of setup slack here is listed, and the hold
# step leaves those nets alone. Without the guard, repair put up to five delay cells on the paths from the
# rev_out_ready port and left setup at -432.2 ps (run H1).
set guard_ps 100.0
source $::env(FLOW_DIR)/hold_common.tcl

set guard_nets {}
set ends 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $guard_ps] {
  incr ends
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      # the database's name, which flow/hold.tcl looks up
      dict set guard_nets [[sta::sta_to_db_net $net] getName] 1
    }
  }
}
set guard_file [open $build/reports/hold_guard_nets.txt w]
puts $guard_file "# nets on the worst setup path of the $ends endpoints under $guard_ps ps at the slow corner"
foreach name [lsort [dict keys $guard_nets]] {
  puts $guard_file $name
}
close $guard_file
puts "hold guard: [dict size $guard_nets] nets on the paths of $ends endpoints under $guard_ps ps of setup slack"
