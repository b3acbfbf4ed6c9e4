F1: egress pin channels
=======================

Sign-off of R9 puts most of the kit deck's M4 markers (M4 may not bend, M4 spacing) in the band above the egress
row, the first near x 191 to 197 um, y 138 to 147 um, and the clock slew misses in the egress entry registers there.
R9's own global route left 45 overflows (25 on M6, 18 on M4), over egress buffer 0 (y 34 to 86 um), on nets of all
four buffers.

Cause
-----

Each egress pair has 2 x 523 = 1,046 signal pins on M4, at a 0.144 um pitch, facing one 12 um channel whose only
mouth faces north. The specification's Floorplan section (Pin channels) counts the vertical tracks on M3, M5 and M7
in a channel: 59.0 per um after the straps, 41.3 after the estimate's 30% reserve. The 12 um mouth takes 496 pins at
full use, so more than half of each pair's pins have to leave over the macros on M6, the one horizontal layer open
there. Every pin through the mouth at 85% needs 29.8 um.

Trial
-----

``flow/floorplan.tcl`` with ``egress_channel`` 30.24 um (70 x 0.432 um) in a clone with its own build folder, on the
synthesis of R9 (1_synth.odb copied), with the grid of IR2 (bank straps, M7 at 5.4 um). The row grows to 197.5 um
and starts at x 128.7 um (buffer 0 at 128.7, 1 at 192.2, 2 at 229.8, 3 at 293.3 um). The placement guide follows the
row and runs from x 108.7 um::

    egress guide 108.74 88.16 327.02 149.20 um: 27279 cells, 5391.2 um2 in 13324.3 um2
    [INFO GPL-0019] Utilization:                    84.698 %      (egress_guide; R8: 75.991 %)
    setup at slow: worst slack -160.4 ps, total negative slack -1449118.2 ps

Placement on two threads took 37 minutes (scan 7, place 30). ``make groute`` (flow/groute.tcl, adjustment 0.3,
the router's default of 50 passes) was still in its second extra pass after a few minutes and was stopped. The
same script with ``-congestion_iterations 5`` (a scratch copy, not committed) took 4 min 35 s on two threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1200426        605637           50.45%             4 /  0 / 310
    M3             1641999        946920           57.67%             0 /  7 / 395
    M4             1229841        698752           56.82%             3 /  0 / 1225
    M5             1348404        610944           45.31%             0 /  6 / 299
    M6             1074934        481054           44.75%             9 /  0 / 807
    M7              955282        168463           17.63%             0 /  4 / 136
    Total          7450886       3511770           47.13%            16 / 17 / 3172
    [INFO GRT-0018] Total wirelength: 2302381 um

The overflow report, summed in 20 um squares:

.. list-table::
   :header-rows: 1

   * - Region (x, y in um)
     - Overflow
     - Where
   * - 140 to 160, 0 to 20, horizontal
     - 910
     - along the south edge over buffer 0
   * - 120 to 140, 80 to 100, vertical
     - 718
     - north-west corner of buffer 0
   * - 120 to 140, 0 to 20, horizontal
     - 563
     - south-west of buffer 0
   * - 120 to 140, 60 to 100, horizontal
     - 527
     - west edge of buffer 0
   * - 100 to 120, 80 to 100, vertical
     - 100
     - west of the guide's corner
   * - the rest of the block
     - 354
     - no square over 69

Of the net names in the report, 16,316 mentions are u_egress nets and about 300 others. The wider channels are not where it overflows: the guide
now reaches 20 um west of a row that itself moved 36 um west, so egress cells stand west of buffer 0 and their nets
reach the first channel over buffer 0 on M6 and around its corners, the fault that run E2 found on the old row.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (12 um channels)
     - F1 (30.24 um channels)
   * - egress row, x
     - 165.5 to 327.0 um
     - 128.7 to 326.6 um
   * - guide area, cell cover, placer's utilization
     - 11,083 um2, 49%, 76.0%
     - 13,324 um2, 40%, 84.7%
   * - placement setup (WNS, TNS)
     - not compared (R8: -88.2 ps, -198.3 ns)
     - -160.4 ps, -1,449.1 ns
   * - global route estimate, five passes, adjustment 0.3
     - not run (stopped, see below)
     - 3,172 overflows, 47.13% usage, 2,302,381 um
   * - route stage's global route (adjustment 0.15, after the tree and hold)
     - 45 overflows, 31.47% usage
     - not run

The floorplan change is not committed: the 12 um channels stay, and the derivation with this result is in the
specification's Floorplan section. A next trial should keep the logic east of the row's west end (the guide starting
at buffer 0's west edge, or the row moved west only as far as the channels need while the guide stays), and then be
judged the same way.

Not checked
-----------

- A global route estimate of R9's placement with the same script: a 50-pass run was started on one thread and
  stopped after 30 minutes without output, so the before column has the route stage's figures only, which use
  another adjustment and the hold stage's cells.
- Usage per region under 85%: the overflow report lists only overflowing gcells. A per-layer usage map (``gui::
  dump_heatmap``) failed on a wrong option name (``layer`` for ``Layer``) and was not repeated.
- Timing, the tree and routing of the trial. Its placement setup is much worse than R8's (TNS -1,449 ns), not
  traced.
