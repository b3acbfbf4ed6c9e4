set kit $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x256}
file mkdir $build/reports

source $kit/liberty_suppressions.tcl

# LIBRARIES, SLOW AND FAST
# The macros ship a typical view only, so the same file serves both corners and
# is read twice under one library name.
# FLOW_CORNERS names the corners to load, by default both; the hold stage loads the
# fast corner alone, since a session with both gives a divided clock the slow
# corner's latency at the fast one too.
suppress_message STA 1140
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $kit/lib/NLDM/$master.lib
  }
}

# CELL RESTRICTIONS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFL* SDFL* DHL* DLL*}

# PARASITIC ESTIMATES
source $kit/setRC.tcl
