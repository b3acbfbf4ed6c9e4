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
# disconnected from one pin and connected again after the start: that marks it for the incremental route. A signal
# or clock net without guides is marked the same way, since the detailed router below routes from guides alone.
set adjustment $::env(ROUTE_ADJUSTMENT)
if {[llength $adjustment] == 1} {
  set adjustment [list M2-M7 $adjustment]
}
foreach {layers value} $adjustment {
  set_global_routing_layer_adjustment $layers $value
}
set_routing_layers -signal M2-M7 -clock M2-M7
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![dict exists $dirty [$net getName]] && [llength [$net getGuides]] == 0} {
    dict set dirty [$net getName] $net
    incr unguided
  }
}
global_route -start_incremental
dict for {name net} $dirty {
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/${stage}_congestion.rpt
set file [open $report a]
puts $file "nets routed again globally: [dict size $dirty], of which $unguided had no guides"
close $file

# DETAILED ROUTE FROM THE GUIDES
# Every signal and clock wire is destroyed and the router routes the whole block again from the guides: the
# unchanged nets from the base's global route, the changed ones from the incremental route above. A detailed route
# over the kept wires of the unchanged nets stopped on pins without access point next to legalized cells, a new pin
# on each start (run R21). The router's passes are limited by POSTROUTE_DROUTE_END_ITER (0 is one pass), as in the
# base's route.
set wires 0
set missing {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    lappend missing [$net getName]
  }
}
set file [open $report a]
puts $file "signal and clock wires destroyed: $wires"
close $file
if {[llength $missing]} {
  error "detailed route: [llength $missing] nets have no guides after the incremental global route, first [lrange $missing 0 9]"
}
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
