read_db $::env(BUILD_DIR)/pdn.odb
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# scan_replace crashes on this kit, so the flops are swapped in odb. SDFH is
# DFFHQN with a scan mux in front, and both drive the stored bit inverted on
# QN, so D, CLK and QN carry over as they are. The synchronizer flops have an
# asynchronous reset and stay DFFASRHQN.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQx} $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive library]} {
    lappend flops [list $inst "SDFH${drive}_$library"]
  }
}

set swapped 0
foreach item $flops {
  lassign $item inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "no scan master $scan_master_name"
  }
  set name [$inst getName]
  set module [$inst getModule]
  array unset nets
  foreach iterm [$inst getITerms] {
    set nets([[$iterm getMTerm] getName]) [$iterm getNet]
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach pin {CLK D QN} {
    if {$nets($pin) ne "NULL"} {
      [$scan_inst findITerm $pin] connect $nets($pin)
    }
  }
  odb::dbInst_destroy $inst

  # Each SI is tied to its own QN until the chains are stitched after global
  # placement. The loop adds no wire, so it leaves placement as it was.
  [$scan_inst findITerm SE] connect $scan_enable
  if {$nets(QN) ne "NULL"} {
    [$scan_inst findITerm SI] connect $nets(QN)
  }
  incr swapped
}

# CHECK
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0 || $swapped == 0} {
  error "scan swap left $plain plain flops after $swapped swaps"
}
global_connect

set report [open $build/reports/scan_swap.txt w]
puts $report "flops swapped to SDFH: $swapped"
close $report
puts "flops swapped to SDFH: $swapped"

write_db $build/scan.odb
