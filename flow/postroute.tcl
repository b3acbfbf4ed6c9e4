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
# The router can stop at its start with DRT-1231 on a pin of a net that was not changed, next to a legalized cell
# (run ECO0). The wires of those nets are destroyed too, and the router started again from its guides, at most
# POSTROUTE_ACCESS_RETRIES times; any other error, or one more stop, ends the stage.
set start [clock seconds]
set retries 0
# The error of a Tcl command carries only the message's number, so the router's output is kept to read the pin.
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $out_dir/reports/${stage}_route_drc.rpt -save_guide_updates -verbose 1 \
      -droute_end_iter $::env(POSTROUTE_DROUTE_END_ITER)
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  # The router lists every pin without access point that it meets before it stops, so each listed pin's net loses
  # its wire before the next start (run R21: one pin a start took three starts of 22 minutes for four pins).
  set pins [lsort -unique [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {set pin}]]
  if {[llength $pins] == 0} {
    error $message
  }
  set message "DRT-1231 at [join $pins {, }]"
  if {[incr retries] > $::env(POSTROUTE_ACCESS_RETRIES)} {
    error "detailed route: still no access point after $::env(POSTROUTE_ACCESS_RETRIES) retries: $message"
  }
  set file [open $report a]
  foreach pin $pins {
    # The router prints the database's name, whose brackets may or may not carry escapes.
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      close $file
      error "detailed route: no instance for the pin $pin in '$message'"
    }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    if {$net eq "NULL"} {
      close $file
      error "detailed route: the pin $pin in '$message' is on no net"
    }
    # Two listed pins can share a net, whose wire is then destroyed once.
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts $file "no access point at $pin: wire of [$net getName] destroyed"
    } else {
      puts $file "no access point at $pin: [$net getName] has no wire left"
    }
  }
  puts $file "router started again after [llength $pins] pins without access point (start $retries)"
  close $file
}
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
