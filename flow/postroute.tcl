read_db $::env(POSTROUTE_DIR)/$::env(POSTROUTE_NAME)_hold.odb
set block [ord::get_db_block]
set out_dir $::env(POSTROUTE_DIR)
set stage $::env(POSTROUTE_NAME)
set report $out_dir/reports/${stage}_route.txt
close [open $report w]

# CHANGED NETS
# The repair sessions list the nets whose cells were added, resized, moved or reconnected.
set dirty {}
foreach session {setup hold} {
  set file [open $out_dir/reports/${stage}_${session}_changes.txt]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "net"} {
      set net [$block findNet [lindex $line 1]]
      if {$net ne "NULL"} {
        dict set dirty [lindex $line 1] $net
      }
    }
  }
  close $file
}

# INCREMENTAL GLOBAL ROUTE
# The router follows database callbacks, and the edits were made in earlier sessions, so each changed net is
# disconnected from one pin and connected again after the start: that marks it for the incremental route. Its old
# wire is destroyed, since its pins moved or changed.
set adjustment $::env(ROUTE_ADJUSTMENT)
if {[llength $adjustment] == 1} {
  set adjustment [list M2-M7 $adjustment]
}
foreach {layers value} $adjustment {
  set_global_routing_layer_adjustment $layers $value
}
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
set wires 0
dict for {name net} $dirty {
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/${stage}_congestion.rpt
set file [open $report a]
puts $file "changed nets routed again: [dict size $dirty], old wires destroyed: $wires"
close $file

# DETAILED ROUTE
# The start database keeps the violations of the base's one router pass, and the router works on them too, so its
# passes are limited by POSTROUTE_DROUTE_END_ITER (0 is one pass).
set start [clock seconds]
detailed_route -output_drc $out_dir/reports/${stage}_route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $::env(POSTROUTE_DROUTE_END_ITER)
set file [open $report a]
puts $file "detailed route: [expr {[clock seconds] - $start}] s"
close $file
write_db $out_dir/${stage}_route.odb
check_antennas -report_file $out_dir/reports/${stage}_antennas.rpt

# FILL
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
