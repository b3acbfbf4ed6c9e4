set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

# LIBRARIES AND PARASITICS OF ONE CORNER
# A session with several corners gave the fast model the slow corner's clock-to-output, so each model is written
# in a session of its own. VIEWS_EXTRA_CORNERS loads more, which only views-check-broken does to write such a model.
# The macros ship a typical view only, which serves every corner. The parasitics are read ahead of the SDC, whose
# port delays refer to the register nearest the mean clock arrival.
set corners [list $corner]
if {[info exists ::env(VIEWS_EXTRA_CORNERS)]} {
  set corners [concat $::env(VIEWS_EXTRA_CORNERS) $corner]
}
source $kit/liberty_suppressions.tcl
suppress_message STA 1140
define_corners {*}$corners
foreach session_corner $corners {
  set process [dict get {slow SS typical TT fast FF} $session_corner]
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $session_corner $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach master {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x256} {
    read_liberty -corner $session_corner $kit/lib/NLDM/$master.lib
  }
  read_spef -corner $session_corner $views/omolon_tpr_$session_corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# MODE SDC
# A sign-off mode's SDC is written out as the session read it, with the reference registers of its port delays
# chosen at this corner.
if {[info exists ::env(VIEWS_MODE)]} {
  write_sdc -no_timestamp $views/omolon_tpr_$::env(VIEWS_MODE).sdc
} else {

  # TIMING MODEL
  # The model keeps the SDC's derates: 5% OCV and 10% on the SRAMs.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name omolon_tpr_$corner -cell_name omolon_tpr $::env(VIEWS_MODEL)

  # CLOCK INSERTION
  # Without derates, from the clk port to the registers and the SRAM clock pins.
  if {[llength $corners] == 1} {
    unset_timing_derate
    report_clock_latency -digits 1 > $views/logs/clock_latency_$corner.txt
    set file [open $views/logs/clock_latency_$corner.txt a]
    puts $file [format "clk_core mean insertion at the registers, %s corner: %.1f ps" $corner \
      [mean_clock_arrival clk_core]]
    close $file
  }
}
