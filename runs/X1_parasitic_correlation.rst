X1: parasitic estimates against sign-off's extraction
=====================================================

On R9 the global-route estimate read setup -318.4 ps where sign-off's extraction read -425.4 ps, so the flow's
repair steps worked against a figure 107 ps too kind. We compared the flow's two estimates with sign-off's SPEF on
R9's own database and refitted the layer capacitances in ``flow/setup.tcl``.

Method
------

Every timing figure below comes from one OpenROAD session per corner and per parasitic set (one thread), on R9's
groute.odb, which holds the netlist of final.odb without the fill cells. Each session read ``flow/setup.tcl`` with
``FLOW_CORNERS`` set to slow or fast, then the parasitics, then ``constraints/func.sdc`` with ``clock_tree_built``
set and propagated clocks, in the order of ``reports/timing_setup.tcl``. The parasitic sets were:

- sign-off's SS.spef (FF.spef is the same file, one rule set), which gives back sign-off's figures exactly: -425.4
  ps setup and -49.6 ps hold slow, TNS -265.0 ns, and -35.3 ps hold fast;
- ``estimate_parasitics -placement`` on the same database, with the kit's wire values;
- ``estimate_parasitics -global_routing`` on the routes kept in groute.odb, with the kit's layer values.

Per net, resistance and capacitance were read from each SPEF (the estimates written with ``-spef_file``) and set
against the routed length of the net by layer in final.def, and against the global route's own lengths from
``report_wire_length -global_route -verbose``. A net is long from 20 um of routed wire. Capacitance is ground plus
coupling, which is how the timer takes sign-off's coupling capacitors.

Layers used
-----------

The detailed router and the global router agree on the layer shares of long nets, but the global route is 10%
longer on long nets and 35% longer on short ones, since it ends every pin at a gcell centre, and most of the excess
lies on M2 (1.4 to 1.6 times the routed M2). It counts half the vias: 873,061 against 1,661,657 on signal nets. The
clock tree is estimated on M5 in the tree stages, but the router put half of the clock wire on M2 and M3 and only
11% on M5.

.. list-table:: Wire by layer (um), signal nets, and the values per um
   :header-rows: 1

   * - Layer
     - Routed
     - Global route
     - Sign-off R (ohm)
     - Kit R
     - Sign-off C (fF)
     - Kit C
     - New C
   * - M2
     - 274,935 (17.7%)
     - 417,223 (23.2%)
     - 30.8
     - 46.2
     - 0.200
     - 0.185
     - 0.192
   * - M3
     - 454,678 (29.2%)
     - 557,752 (31.0%)
     - 31.6
     - 36.3
     - 0.170
     - 0.154
     - 0.199
   * - M4
     - 351,498 (22.6%)
     - 331,566 (18.4%)
     - 18.3
     - 20.3
     - 0.218
     - 0.189
     - 0.263
   * - M5
     - 214,396 (13.8%)
     - 224,960 (12.5%)
     - 19.0
     - 19.3
     - 0.178
     - 0.172
     - 0.215
   * - M6
     - 219,923 (14.1%)
     - 225,788 (12.6%)
     - 12.0
     - 11.9
     - 0.202
     - 0.176
     - 0.231
   * - M7
     - 39,213 (2.5%)
     - 39,974 (2.2%)
     - 12.5
     - 12.5
     - 0.180
     - 0.147
     - 0.217

Clock nets used 21,836, 40,641, 41,715, 13,171, 4,541 and 491 um on M2 to M7 (global route 31,465 to 520 um in the
same order). The sign-off columns are least-squares fits of each signal net's SPEF total on its routed length per
layer, after the vias' own share. The cuts carry 43% of the signal nets' resistance (17.2 ohm on V1 to V3, as in the
kit's file and in sign-off's extraction). The kit overstates M2 and M3 resistance by 50% and 15%, which on long nets
makes up for the vias that the global route leaves out, so the estimate's resistance per net stays within 3% of
sign-off's on long nets and is 23% high on short ones. The kit's capacitance is 3% to 18% low on every layer.

Net classes
-----------

.. list-table:: Per um of routed wire, slow corner, kit values and new values
   :header-rows: 1

   * - Class
     - Nets
     - Routed um
     - Sign-off C / R
     - Placement, kit
     - Global route, kit
     - Global route, new
     - Coupling share (sign-off)
   * - clock, short
     - 3,337
     - 28,806
     - 0.177 / 67.9
     - 0.162 / 45.5
     - 0.192 / 82.7
     - 0.231 / 82.7
     - 45%
   * - clock, long
     - 1,609
     - 93,588
     - 0.187 / 39.5
     - 0.158 / 38.0
     - 0.176 / 43.0
     - 0.226 / 43.0
     - 56%
   * - signal, short
     - 111,863
     - 363,917
     - 0.189 / 70.0
     - 0.166 / 42.3
     - 0.191 / 86.4
     - 0.225 / 86.4
     - 55%
   * - signal, long
     - 17,478
     - 1,190,725
     - 0.193 / 32.8
     - 0.155 / 30.3
     - 0.172 / 33.6
     - 0.220 / 33.6
     - 61%

Capacitance is in fF and resistance in ohm per um. The averages hide where the worst paths run. Long signal nets in
u_egress carry 0.199 fF/um with 63% coupling, 17% above the kit's global-route estimate, and the 13 nets of the worst
path (patch_seq_reg[7]) carry 0.217 fF/um: 174.6 fF in sign-off against 138.8 fF at global route and 102.3 fF at
placement, with the same 36 kohm of resistance at global route. On that path two long nets (_16117_ and net9771) run
on M7 in the global route and on M6 after detailed routing.

Worst path
----------

.. list-table:: u_egress/take_pair_copy[0].take_pair_reg to u_egress/patch_seq_reg[7], slow corner (ps)
   :header-rows: 1

   * - Parasitics
     - Launch clock
     - Data path
     - Capture clock
     - Slack
   * - sign-off SPEF
     - 651.6
     - 1,145.7
     - 1,412.8
     - -425.4
   * - placement, kit
     - 688.6
     - 828.5
     - 1,467.5
     - -86.5
   * - global route, kit
     - 678.2
     - 1,014.1
     - 1,434.3
     - -296.2
   * - global route, average fit
     - 691.2
     - 1,043.6
     - 1,448.3
     - -324.6
   * - global route, new
     - 709.1
     - 1,121.0
     - 1,466.4
     - -401.4

The data path is where the estimate falls short. The clock's skew on this path is within 5 ps in every global-route set, but the
estimates put both clock arrivals 25 to 55 ps late, since clock nets carry less coupling than the signal nets that
the layer values are fitted to.

Fit
---

A fit of sign-off's capacitance on the global route's own layer lengths over all long signal nets (M2 0.167, M3
0.173, M4 0.229, M5 0.187, M6 0.201, M7 0.189 fF/um, the "average fit") brings the long nets' total within 1% and
TNS within 6%, but the worst slack only to -341.8 ps, since the worst paths lie in the densest part of the block. A
fit on u_egress alone is only 4% higher. The layer values cannot tell dense from sparse wiring, so we raised the
average fit by 15% on every layer to match the egress band, and kept the kit's resistance and via values. For the
placement estimate, the signal wire is 35 ohm and 0.216 fF per um of Steiner length and the clock wire 53.4 ohm and
0.171 fF, both from long nets. ``flow/setup.tcl`` sets these after the kit's file.

Results
-------

.. list-table:: groute.odb, func mode, tree built
   :header-rows: 1

   * - Parasitics
     - Setup, slow
     - TNS, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - sign-off SPEF
     - -425.4 ps
     - -265.0 ns
     - -49.6 ps
     - 1.0 ps
     - -35.3 ps
   * - placement, kit
     - -235.4 ps
     - -81.5 ns
     - -24.6 ps
     - not run
     - not run
   * - placement, new wire values (``flow/setup.tcl``)
     - -270.8 ps
     - -297.0 ns
     - -13.8 ps
     - not run
     - not run
   * - global route, kit
     - -318.4 ps
     - -182.7 ns
     - -61.0 ps
     - 63.2 ps
     - -31.0 ps
   * - global route, average fit
     - -341.8 ps
     - -250.7 ns
     - -57.8 ps
     - not run
     - not run
   * - global route, new (``flow/setup.tcl``)
     - -417.6 ps
     - -420.5 ns
     - -52.6 ps
     - 5.7 ps
     - -34.5 ps
   * - global route, average fit plus 22%
     - -453.2 ps
     - -507.6 ns
     - -50.3 ps
     - not run
     - not run

On sign-off's 300 worst setup endpoints the new values read 15.2 ps more pessimistic than sign-off on average (rms
29.3 ps), against 73.9 ps too kind with the kit's values (rms 79.2 ps); on the 20 worst they read 19.1 ps too kind.
On sign-off's 300 worst hold endpoints at the fast corner the kit's values were 3.7 ps too kind on average and the
new ones are 15.7 ps too kind, since the added capacitance slows the short scan-input paths more than the clock.

A session line of each::

    mode spef corner slow db groute.odb      wns_max -425.4  wns_min -49.6  tns_max -264995.2
    mode groute corner slow db groute.odb    wns_max -318.4  wns_min -61.0  tns_max -182675.3   (kit)
    mode groute corner slow db groute.odb    wns_max -417.6  wns_min -52.6  tns_max -420528.1   (new)

Extraction in the flow
----------------------

OpenROAD's own extraction of final.odb with the kit's rules, written to SPEF and read back, gives -425.4 ps, the
same as sign-off's, so the cut resistance that sign-off sets is already in the database. Timed straight after
``extract_parasitics``, without the SPEF round trip, the same session reads -124.2 ps. That is what
``reports/timing_setup.tcl`` did for a routed database without ``REPORT_SPEF``, and it explains the own report's
-124 ps against sign-off's -549 ps on R8. The report now writes the extraction to a SPEF and reads it back for each
loaded corner. On R9's final.odb with both corners loaded it now reads -425.4 ps setup, as sign-off does (its hold
figure of -167.0 ps is the two-corner session's known fault with the divided clock, and was not looked into).

Open
----

- The new values make every net as costly as the egress band's: TNS at global route reads -420.5 ns against
  sign-off's -265.0 ns, so repair after global routing with setup (``GRT_REPAIR = 2``) would work on endpoints
  that pass in sign-off. Hold at the fast corner reads up to 15 ps too kind on scan-input paths.
- ``set_layer_rc`` has no clock class, so clock nets take the same 15% and the estimated clock arrival on the worst
  path is 57 ps later than sign-off's (skew within 5 ps). ``flow/cts.tcl`` and ``flow/cts_repair.tcl`` set the clock
  wire to M5, which now reads 0.215 fF and 19.3 ohm per um against 0.187 fF and 39.5 ohm per routed um of the long
  clock nets in sign-off. The clock wire of ``flow/setup.tcl`` reaches only the stages that do not set M5.
- The placement estimate cannot follow the detours of the dense band (the worst path is 804 um routed against about
  590 um of Steiner length), so at placement it still reads 154.6 ps kinder than sign-off with the new wire values.
- The flow was not run again with the new values. The fit is R9's; a new placement or tree changes the band.
