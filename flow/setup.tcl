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
# The kit's values read 107 ps optimistic at global route against sign-off's
# extraction on R9. Capacitance on M2 to M7 is refitted to sign-off's SPEF and
# then raised by 15% for the coupling of the dense egress band, where the worst
# paths lie. Resistance and vias stay the kit's, which sign-off also uses for
# the cuts. The wire values serve the placement estimate (run X1).
source $kit/setRC.tcl
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.920E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.989E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.633E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 2.150E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.311E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.173E-01
set_wire_rc -signal -resistance 3.50E-02 -capacitance 2.16E-01
set_wire_rc -clock -resistance 5.34E-02 -capacitance 1.71E-01
