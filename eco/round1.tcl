# ECO round 1 at 877 ps, slow corner, sourced by flow/postroute_setup.tcl in place of its stock repair.

# SLEW AND CAPACITANCE
repair_design -slew_margin 10
postroute_timing $report "round 1 after repair_design"

# THRESHOLD SWAPS
# An LVT cell goes to its SLVT twin in the same footprint with the same pins, so a swap needs neither legalization
# nor new wiring. Each LVT cell on the worst path of a failing endpoint scores the slack it misses by there, summed
# over the endpoints, and the best-scoring cells are swapped, at most ECO_SWAP_LIMIT of them in the round.
set swap_limit $::env(ECO_SWAP_LIMIT)
set scores {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $setup_margin_ps] {
  set miss [expr {$setup_margin_ps - [get_property $path_end slack]}]
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    # the clock tree stays as it is: a cell that drives a clock net is not swapped
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set inst [$pin instance]
    if {[string match *_ASAP7_75t_L [get_name [get_lib_cells -of_objects $inst]]]} {
      dict incr scores [get_full_name $inst] [expr {int(ceil($miss))}]
    }
  }
}
set swapped 0
foreach {name score} [lsort -stride 2 -index 1 -integer -decreasing $scores] {
  if {$swapped >= $swap_limit} {
    break
  }
  set cell [get_lib_cells -of_objects [get_cells $name]]
  regsub {_L$} [get_name $cell] _SL twin
  set twin_cell [get_lib_cells -quiet */$twin]
  if {$twin_cell eq ""} {
    continue
  }
  replace_cell [get_cells $name] [lindex $twin_cell 0]
  incr swapped
}
set file [open $report a]
puts $file "round 1: [dict size $scores] LVT cells on failing paths, $swapped swapped to SLVT"
close $file
postroute_timing $report "round 1 after the threshold swaps"

# SETUP REPAIR
# Sizing and buffers on what is left, for ECO_SETUP_PASSES passes (0 leaves it out).
if {$::env(ECO_SETUP_PASSES) > 0} {
  repair_timing -setup -setup_margin $setup_margin_ps -sequence "sizeup,buffer" -skip_pin_swap -skip_gate_cloning \
    -max_passes $::env(ECO_SETUP_PASSES)
}

# SLVT SHARE
# The specification caps SLVT at 32% of standard cells; the round stops if it went past that.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
set file [open $report a]
puts $file [format "SLVT share after round 1: %.2f%% of %d standard cells" $share $cells]
close $file
if {$share > 32.0} {
  error [format "SLVT share %.2f%% is over the limit of 32%%" $share]
}
