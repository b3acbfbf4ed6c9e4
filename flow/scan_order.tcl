# Sourced by flow/hold_scan.tcl once the tree is built, with $block and $build set.

# SCAN CHAIN ORDER BY CLOCK LEAF
# Placement stitches each chain by location before the tree exists, so nearly every QN-to-SI hop joins two leaves,
# and each such hop with no logic between the flops misses hold by the skew between its leaves. Each chain keeps
# its flops, and so its length, but is stitched again leaf by leaf: a leaf's flops stay in their old order, and the
# leaves follow one another in the order of their flops' mean old position, so the chain still runs the same way
# through its strip. Only the hops from one leaf to the next then need a delay cell.
proc scan_source {iterm} {
  # The flop or port that feeds a scan input, through buffers that repair put on the link.
  set net [$iterm getNet]
  set buffers {}
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return [list NULL $buffers]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $buffers]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL $buffers]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list $inst $buffers]
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return [list NULL $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL $buffers]
}

set scan_order_report [open $build/reports/scan_order.txt w]
puts $scan_order_report [format "%-6s %6s %12s %12s" chain flops hops_before hops_after]
set link_buffers {}
array unset leaf_hop_input
set hops_before_total 0
set hops_after_total 0
for {set chain 0} {$chain < 16} {incr chain} {
  # Trace the chain back from its scan output.
  set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail_load ""
  set net $scan_out_net
  set last NULL
  for {set depth 0} {$depth < 16 && $last eq "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "scan chain $chain: scan_out\[$chain\] is not driven"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set last $inst
    } else {
      set tail_load [$inst findITerm A]
      set net [$tail_load getNet]
    }
  }
  if {$last eq "NULL"} {
    error "scan chain $chain: no scan flop found ahead of scan_out\[$chain\]"
  }
  set order [list $last]
  set current $last
  while {1} {
    lassign [scan_source [$current findITerm SI]] source buffers
    lappend link_buffers {*}$buffers
    if {$source eq "NULL"} {
      error "scan chain $chain: the scan input of [$current getName] comes from neither a scan flop nor a port"
    }
    if {[string match "*dbBTerm*" $source]} {
      break
    }
    set current $source
    set order [linsert $order 0 $current]
  }
  set head_net [[[lindex $order 0] findITerm SI] getNet]

  # Leaves in the order of their flops' mean position.
  array unset leaf_members
  array unset leaf_position
  set index 0
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend leaf_members($leaf) $inst
    lappend leaf_position($leaf) $index
    incr index
  }
  set leaves {}
  foreach leaf [array names leaf_members] {
    set positions $leaf_position($leaf)
    lappend leaves [list $leaf [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}]]
  }
  set new_order {}
  foreach item [lsort -real -index 1 $leaves] {
    lappend new_order {*}$leaf_members([lindex $item 0])
  }

  set hops_before 0
  set hops_after 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    set previous_leaf [[[[lindex $order [expr {$position - 1}]] findITerm CLK] getNet] getName]
    if {$previous_leaf ne [[[[lindex $order $position] findITerm CLK] getNet] getName]} {
      incr hops_before
    }
    set previous_leaf [[[[lindex $new_order [expr {$position - 1}]] findITerm CLK] getNet] getName]
    if {$previous_leaf ne [[[[lindex $new_order $position] findITerm CLK] getNet] getName]} {
      incr hops_after
    }
  }

  # Stitch again, from the chain's old input net to its old output load.
  set previous_leaf ""
  foreach inst $new_order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      set leaf_hop_input([$inst getName]/SI) 1
    }
    set previous_leaf $leaf
  }

  set previous_net $head_net
  foreach inst $new_order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  if {$tail_load eq ""} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous_net
  } else {
    $tail_load disconnect
    $tail_load connect $previous_net
  }
  puts $scan_order_report [format "%-6d %6d %12d %12d" $chain [llength $new_order] $hops_before $hops_after]
  incr hops_before_total $hops_before
  incr hops_after_total $hops_after
}

# Buffers of the old links that now drive nothing go, and then any buffer ahead of them that is left the same way.
set removed_buffers 0
set candidates [lsort -unique $link_buffers]
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed_buffers
    if {$input_net ne "NULL"} {
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend next [$iterm getInst]
        }
      }
    }
  }
  set candidates [lsort -unique $next]
}
puts $scan_order_report "leaf-to-leaf hops: $hops_before_total before, $hops_after_total after; link buffers removed: $removed_buffers"
close $scan_order_report
