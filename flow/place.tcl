read_db $::env(BUILD_DIR)/scan.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# The timer only warns about a constraint that matches nothing, so the stage
# stops on any warning while the SDC is read.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/../constraints/scan_ports.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log warning]} {
  error "the flow SDC does not read clean: $warning"
}

# An unconstrained endpoint or any other setup fault stops the stage, here
# and again once the chains are stitched.
proc require_clean_setup {stage} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "check_setup found faults $stage"
  }
}
require_clean_setup "in the scan netlist"

# GLOBAL PLACEMENT
# Synthesis buffers go first, since repair rebuilds the buffer trees from the
# placed loads.
remove_buffers

# EGRESS GUIDE
# Without a guide the placer put egress buffer write multiplexers and read
# selectors west of egress buffer 0 (678 and 341 cells on run R6), so that
# about 2,000 data nets crossed that macro to the pin channels on M6, the one
# horizontal layer open over it, and global routing overflowed there (run E2).
# The egress logic is fenced into the band between the egress row and the
# tracker banks, from 20 um west of the row to the east edge, for global
# placement only (about half of the band is egress cells). The fence is taken away afterwards,
# so that repair, hold and clock buffers, which join no group, are legalized
# freely, channels included.
proc macro_bounds {pattern} {
  set block [ord::get_db_block]
  set bounds {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {$bounds eq {}} {
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $bounds x0 y0 x1 y1
      set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  if {$bounds eq {}} {
    error "no macro matches $pattern"
  }
  return $bounds
}
set guide_halo [expr {round(2.0 * $dbu)}]
lassign [macro_bounds u_egress/*] egress_x0 egress_y0 egress_x1 egress_y1
lassign [macro_bounds u_tracker/*] tracker_x0 tracker_y0 tracker_x1 tracker_y1
set core [$block getCoreArea]
set guide_cells {}
set guide_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_egress/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend guide_cells $inst
    set master [$inst getMaster]
    set guide_area [expr {$guide_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# The band reaches at least 20 um west of the row, and further west where the egress cells would fill more than
# 50% of it: with 169 metadata entries (run E6) they take 8,307 um2, which the 20 um band held at 115% of its free
# area once padding and the channel blockages were counted. At 62% (R14) the band held 66% of its area in cells
# after placement and 82% after the tree and hold cells (R16b), and the global route overflowed 16,226 times, 11,800
# of them in the band between x = 120 and 240 um.
set band_fill 0.50
set band_height [expr {($tracker_y0 - $guide_halo - $egress_y1 - $guide_halo) / double($dbu)}]
set band_width [expr {$guide_area / $band_fill / $band_height}]
set guide_west [expr {round(max(20.0, $band_width - ([$core xMax] - $egress_x0) / double($dbu)) * $dbu)}]
set guide_box [list [expr {$egress_x0 - $guide_west}] [expr {$egress_y1 + $guide_halo}] \
  [$core xMax] [expr {$tracker_y0 - $guide_halo}]]
set guide_region [odb::dbRegion_create $block egress_guide]
$guide_region setRegionType EXCLUSIVE
odb::dbBox_create $guide_region {*}$guide_box
set guide_group [odb::dbGroup_create $guide_region egress_guide]
foreach inst $guide_cells {
  $guide_group addInst $inst
}
lassign $guide_box gx0 gy0 gx1 gy1
puts [format "egress guide %.2f %.2f %.2f %.2f um: %d cells, %.1f um2 in %.1f um2" \
  [expr {$gx0 / double($dbu)}] [expr {$gy0 / double($dbu)}] [expr {$gx1 / double($dbu)}] \
  [expr {$gy1 / double($dbu)}] [llength [$guide_group getInsts]] $guide_area \
  [expr {($gx1 - $gx0) * ($gy1 - $gy0) / double($dbu * $dbu)}]]

# The scan enable tree below replaces whatever repair puts on scan_en (31,039 loads), so its net is left alone here.
set scan_enable_net [[$block findBTerm scan_en] getNet]
# Its scan inputs are also taken off the net for global placement and put back after it. Each flop that the
# timing-driven repair resized changed a load of that net, so the estimate rebuilt its Steiner tree of 32,000 pins
# and the timer reduced it again (stack samples of R12 in primDijkstra and reduceElmoreDfs under repairNet); each
# timing-driven pass took about 35 minutes in repair_design.
set scan_enable_loads [lmap iterm [$scan_enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
foreach iterm $scan_enable_loads {
  $iterm disconnect
}
puts "scan enable loads off the net for global placement: [llength $scan_enable_loads]"
$scan_enable_net setDoNotTouch 1
# With its loads on the net and unbuffered, scan_en put about -177 ns on its paths (GPL-0106), so the timing-driven
# net weights went there and not to the datapath. The false path stays as a guard until its tree is built.
set_false_path -from [get_ports scan_en]
# CI (PLACE_STOP = global) places without the timing-driven passes, since it judges constraints, legality and the
# scan and floorplan targets, which their repair does not change.
# The routability-driven passes spread the egress band, where R10's global route stopped on an edge used 3,414
# times against 3,300 (GRT-0228) and R9's deck markers and clock slew misses lay.
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  global_placement -density 0.60 -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
}
$scan_enable_net setDoNotTouch 0
foreach iterm $scan_enable_loads {
  $iterm connect $scan_enable_net
}

foreach inst [$guide_group getInsts] {
  $guide_group removeInst $inst
}
odb::dbGroup_destroy $guide_group
odb::dbRegion_destroy $guide_region
estimate_parasitics -placement

# SCAN CHAINS
# The flops are cut into 16 vertical strips of equal count, west to east, one
# chain each. A chain climbs the west half of its strip and comes down the
# east half, so both of its ends face the scan pins on the south edge.
set chain_count 16
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend scan_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set scan_flops [lsort -integer -index 1 $scan_flops]
set scan_flop_insts [lmap item $scan_flops {lindex $item 0}]
set flop_count [llength $scan_flops]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $scan_flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
  set order {}
  foreach item [concat $up $down] {
    lappend order [lindex $item 0]
  }
  lappend chains $order
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set chain 0
foreach order $chains {
  set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_net $scan_in_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [output_net $inst]
  }

  # The RTL ties scan_out low. Its tie cell and net go.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {[llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous_net
  incr chain
}

set scan_report [open $build/reports/scan_chains.txt w]
puts $scan_report [format "%-6s %6s %-40s %-40s" chain flops first last]
set chain 0
foreach order $chains {
  puts $scan_report [format "%-6d %6d %-40s %-40s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $scan_report

# PORT BUFFERS
# Ports get their own buffers, so that the port registers see the same drive
# and load from any placement.
estimate_parasitics -placement
buffer_ports

# SCAN ENABLE TREE
# scan_en reaches every scan flop and carries the functional budget in the
# flow SDC. repair_design strings its loads into a chain of about twenty
# buffers (about 950 ps), so the buffers that placement left on it are taken
# out and a tree is built by location: the loads are split at the median of
# the longer side into groups, each group gets a buffer at its centre, and
# the buffers are grouped again until one group remains. The buffers go in
# by odb, since insert_buffer updates the timer once for each of them.
proc split_points {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set parts [expr {int(ceil(double([llength $points]) / $size))}]
  set middle [expr {([llength $points] * ($parts / 2)) / $parts}]
  return [concat [split_points [lrange $sorted 0 [expr {$middle - 1}]] $size] \
                 [split_points [lrange $sorted $middle end] $size]]
}

# The tree hangs from the port's own net. Placement's repair may already have
# put several buffers there, and starting below one of them left a fifth of
# the scan inputs on a chain of slew buffers.
set enable_net [[$block findBTerm scan_en] getNet]
set removed 1
while {$removed} {
  set removed 0
  foreach iterm [$enable_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set buffer_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$buffer_net ne "NULL"} {
      foreach load [$buffer_net getITerms] {
        $load disconnect
        $load connect $enable_net
      }
      odb::dbNet_destroy $buffer_net
    }
    set removed 1
  }
}

set stray 0
foreach inst $scan_flop_insts {
  if {[[$inst findITerm SE] getNet] ne $enable_net} {
    incr stray
  }
}
if {$stray > 0} {
  error "$stray scan flops are not on the scan_en net once its buffers are taken out"
}

# Leaves drive 16 scan inputs each and upper levels 10 buffers, for four
# levels; 24 and 6 gave six levels and a 77 ps slew at the leaves.
set tree_cells {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set group_sizes {16 10 10 10}
set level 0
while {1} {
  set points {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend points [list $iterm $x $y]
    }
  }
  set group_size [lindex $group_sizes [expr {min($level, [llength $group_sizes] - 1)}]]
  if {[llength $points] <= $group_size} {
    break
  }
  set index 0
  set master [[ord::get_db] findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells] - 1)}]]]
  foreach group [split_points $points $group_size] {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      lassign $point iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block "${name}_net"]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $group_net
    incr index
  }
  puts "scan enable tree level $level: [llength $points] loads in $index groups"
  incr level
}
unset_path_exceptions -from [get_ports scan_en]

# CI STOP
# CI ends the stage here, once the chains are stitched and the scan enable tree
# is built, and judges this globally placed database after legalization.
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  require_clean_setup "after global placement"
  detailed_placement
  check_placement -verbose
  connect_supplies "after global placement"
  write_db $build/gplaced.odb
  exit
}

# REPAIR
repair_design
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

estimate_parasitics -placement
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set timing_report $build/reports/placed_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -digits 1 >> $timing_report
report_wns -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report

# Failing setup paths by the units that they start and end in, worst first.
proc unit_of {pin} {
  set parts [split [get_full_name $pin] /]
  if {[llength $parts] == 1} {
    return [regsub {\[[0-9]+\]$} [lindex $parts 0] ""]
  } elseif {[llength $parts] == 2} {
    return top
  }
  return [lindex $parts 0]
}
array set group_slack {}
array set group_count {}
set worst_slack 0.0
set total_slack 0.0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  set worst_slack [expr {min($worst_slack, $slack)}]
  set total_slack [expr {$total_slack + $slack}]
  if {![info exists group_slack($key)] || $slack < $group_slack($key)} {
    set group_slack($key) $slack
  }
  incr group_count($key)
}
set groups {}
foreach key [array names group_slack] {
  lappend groups [list $key $group_slack($key) $group_count($key)]
}
set group_report [open $build/reports/placed_path_groups.txt w]
puts $group_report [format "%-44s %10s %10s" "start unit -> end unit" worst_ps endpoints]
foreach group [lsort -real -index 1 $groups] {
  lassign $group key slack count
  puts $group_report [format "%-44s %10.1f %10d" $key $slack $count]
}
close $group_report

# Instances with and without the taps.
set all_instances 0
set taps 0
set cell_area 0.0
foreach inst [$block getInsts] {
  incr all_instances
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $build/reports/placed_summary.txt w]
puts $summary "instances $all_instances, of which taps $taps, cells and macros [expr {$all_instances - $taps}]"
puts $summary [format "standard cell area %.1f um2, core %.1f um2" $cell_area $core_area]
puts $summary [format "setup at slow: worst slack %.1f ps, total negative slack %.1f ps" $worst_slack $total_slack]
close $summary
puts [exec cat $build/reports/placed_summary.txt]

require_clean_setup "in the placed design"

# SUPPLY
connect_supplies "in the placed design"

write_db $build/placed.odb
write_def $build/placed.def
