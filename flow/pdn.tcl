read_db $::env(BUILD_DIR)/pins.odb
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 5.4

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M8 and M9 straps are 1.6 um wide, so neighbours keep the 1 um spacing of
# wide metal. Vias between M6 and M7 and between M8 and M9 are spread, since the
# default arrays break the cut spacing rules of the kit.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAM supply pins are M4 stripes, reached from the M5 straps above them.
# A tracker bank draws about 7 mW on 8.4 um of width, where the core pitch
# leaves one M5 strap of each net and six M5 to M6 crossings. The banks get
# their own M5 straps at 2.16 um, which replace the core ones over them.
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram7_256x256} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# SUPPLY PINS
# The chip grid joins the block at the ends of its M9 straps on the north and
# south edges, so the block pins are only those ends.
set pin_length 2.0
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
        continue
      }
      foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + round($pin_length * $dbu)}] \
                            [expr {[$die yMax] - round($pin_length * $dbu)}] [$die yMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$wire xMin] $y0 [$wire xMax] $y1
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

write_db $build/pdn.odb
