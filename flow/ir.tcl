# IR_DB names another database, such as a routed one, whose grid and taps are
# analysed the same way. Its reports are named ir_db.
set ir_db [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$::env(BUILD_DIR)/pdn.odb"}]
set stem [expr {[info exists ::env(IR_DB)] ? "ir_db" : "ir"}]
read_db $ir_db
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, and the analysis stops without
# one. The values are the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# LOAD
# SRAM power at 1.14 GHz and 45 mW of logic. The cells are not placed yet, so
# the logic power is spread evenly over the taps, which stand at a fixed pitch
# in every row.
array set macro_power {fakeregfile_128x64 1.2e-3 fakeram7_64x256 2.5e-3 fakeram7_256x256 5.0e-3}
set logic_power 45.0e-3
set supply 0.63
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps $inst
  }
}
array set tap_power {}
foreach tap $taps {
  set tap_power([$tap getName]) [expr {$logic_power / [llength $taps]}]
}

# analyze_power_grid reads the same drop for any load once an SRAM is on the
# net (45 uW and 3 W of load both gave 0.96 V), so the SRAMs are taken out of
# this session. Each SRAM's power goes to the taps within 10 um of it
# instead, and the drop in the SRAM's own pins is left out.
set reach [expr {round(10.0 * $dbu)}]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists macro_power($master)]} {
    continue
  }
  set box [$inst getBBox]
  set near {}
  foreach tap $taps {
    lassign [$tap getLocation] x y
    if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
      lappend near [$tap getName]
    }
  }
  if {[llength $near] == 0} {
    error "no taps near [$inst getName]"
  }
  foreach name $near {
    set tap_power($name) [expr {$tap_power($name) + $macro_power($master) / [llength $near]}]
  }
  set macro_total [expr {$macro_total + $macro_power($master)}]
  odb::dbInst_destroy $inst
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists tap_power($name)]} {
    set_pdnsim_inst_power -inst $name -power $tap_power($name) -corner slow
  } else {
    set_pdnsim_inst_power -inst $name -power 0.0 -corner slow
  }
}

# ANALYSIS
# The sources are the block's own supply pins, the ends of the M9 straps on the
# north and south edges.
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
set report [open $build/reports/$stem.txt w]
puts $report "database $ir_db"
puts $report [format "supply %.2f V at the slow corner, fed at the M9 edge pins" $supply]
puts $report [format "load: macros %.1f mW, logic %.1f mW over %d taps" \
  [expr {1e3 * $macro_total}] [expr {1e3 * $logic_power}] [llength $taps]]
set worst 0.0
foreach net_name {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net_name -corner slow -allow_reuse \
    -voltage_file $build/reports/${stem}_$net_name.csv
  set log [utl::teeStringEnd]
  foreach line [split $log "\n"] {
    if {[regexp {Worstcase|Average|Total} $line]} {
      puts $report "$net_name: [string trim $line]"
    }
    if {[regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $line -> drop]} {
      set worst [expr {max($worst, $drop)}]
    }
  }
}
puts $report [format "worst drop %.2f mV, %.2f%% of the supply" [expr {1e3 * $worst}] [expr {100 * $worst / $supply}]]
close $report
puts [exec cat $build/reports/$stem.txt]
