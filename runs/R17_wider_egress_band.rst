R17: the egress band sized for 50% fill
=======================================

R16 (record R16) left about 15,000 global-route overflows in the egress band once the tree and the hold cells were
in: the band held 66% of its area in cells after placement and 82% after hold. R17 runs the flow of 69b48d3 from the
floorplan and scan databases of R14 (placement again), with two changes:

- flow/place.tcl sizes the egress placement guide for 50% fill instead of 62%, so that it reaches further west of
  the egress row::

      egress guide 53.96 88.16 327.02 149.20 um: 39463 cells, 8334.0 um2 in 16667.9 um2

  (R14: from x = 106.81 um, 13,441.9 um2).
- flow/cts.tcl sizes each leaf buffer by its load: BUFx4 up to 12 registers, BUFx8 up to 24, BUFx12 above.

R17b is R17 without the balance step (the tree database copied as the balanced one), started at 06:47 UTC to reach
the global route sooner. Figures are at the slow corner with the placement estimate unless noted.

.. list-table::
   :header-rows: 1

   * - Stage
     - R16 / R16b (62% band)
     - R17 / R17b (50% band)
   * - setup after placement
     - -42.1 ps, TNS -0.6 ns, one group (R14's placement)
     - -255.8 ps, TNS -38.1 ns: u_egress to u_egress -255.8 ps (158 endpoints), fwd_out_tready to u_egress -194.8 ps
       (355), fwd_out_tready to u_counters -119.1 ps, u_egress to fwd_out_tdata -108.4 ps
   * - leaf, middle and trunk buffers
     - 2,902, 304, 417
     - 3,327, 452, 400
   * - builder's delay buffers
     - 1,610
     - 1,397
   * - register mean, balance step's measure, before and after the step
     - 816.5 and 813.7 ps, 7 gates outside 40 ps
     - 729.4 and 728.5 ps, 16 gates outside 40 ps
   * - global route of the tree alone (clocks on M2 to M7)
     - 298 overflows
     - 225 overflows (demand 3.73 M against 3.11 M gcell edges)
   * - setup after the tree's repair (R16b / R17b)
     - -124.9 ps, TNS -30.1 ns
     - -342.8 ps, TNS -64.2 ns
   * - hold cells and scan input delay cells (R16b / R17b)
     - 16,797 and 8,025 (24,822); u_egress 7,263
     - 21,437 and 8,700 (30,137); u_egress 10,563, its SRAM inputs 769
   * - fast-corner hold misses after the hold stage
     - 31
     - 175
   * - global route, five iterations (R16b / R17b)
     - 16,226 overflows, 2,673,302 um
     - 2,163 overflows (M2 344, M3 73, M4 672, M5 58, M6 987, M7 29), 2,837,988 um
   * - setup at global route, before its repair
     - -860.1 ps, TNS -402.2 ns
     - -662.5 ps, TNS -250.6 ns

Where R17b's overflows lie, in 40 x 30 um tiles (the congestion report's gcells summed)::

     y \ x   0     40     80    120    160    200    240    280    320
     150      0      0      0      0      4      0      0      0      0
     120      0      0      0      0    150     11     14      2      0
      90      0      0      0      0    443     11     17      0      0
      60      0      0      0     41    436     35      1      3      0
      30      0      0      0      0    483     46     10      0      0
       0      0      0      0      0    456      0      0      0      0

The band itself now routes: 1,972 of the 2,163 overflows lie in the column x = 160 to 200 um from the south edge up
to the band, over egress buffer 0 (x 165.46 to 198.71 um, y 2.16 to 86.16 um) and along its west side, mostly on
M6 and M4. That is the crossing of run E2 again: the guide now reaches 111.5 um west of the row (R14: 58.6 um), and
the nets from egress cells west of the row cross buffer 0 to reach the pins in the channel between buffers 0 and 1,
which the specification's Floorplan section already finds too narrow for its pins (about 1,046 pins against 496 at
full use of a 12 um channel).

What it costs
-------------

The wider band moves egress logic up to 53 um further west, so setup after placement falls from -42.1 to
-255.8 ps, in the egress paths and the fwd_out_tready paths that fan out across the whole band, and the repair after
the tree gains almost nothing (-343.7 to -342.8 ps). Hold needs 5,315 more cells than R16b, 3,300 of them in
u_egress. The tree's mean is lower (728.5 against 813.7 ps after the balance step), partly from the smaller leaf
buffers; the two changes were made together, so their shares are not separated.

R17 with the balance step reached the same place: after the tree's repair -339.7 ps (TNS -61.2 ns); 21,211 hold
cells (u_egress 10,579) and 8,675 scan input delay cells, 29,886 together, with 179 fast-corner misses left; global
route 2,056 overflows and -656.5 ps. R17b's route stage ended (groute.odb written): after repair_design at global
route -482.3 ps (TNS -208.1 ns), with pins still over the slew limit (worst 581 ps on an egress entry register's SI).
Neither was routed in detail, since the entry figures (no overflow, setup no worse than -30 ps) are far off.

doc/placed_r17.png is R17's placed database, drawn by flow/layout_image.py (``make place`` writes it as
reports/placed.png): the egress band (red) now reaches from the west string macros' edge to the east edge, and the
merge (green) is split above and below it.

Other probes of this session
----------------------------

- Twenty congestion iterations instead of five on R16's hold database (clocks on M2 to M7) had reached extra
  iteration 16 after 72 minutes and were stopped; the global router prints no overflow per iteration, so nothing
  was learned about their effect.
- The tree builder with ``-no_insertion_delay`` on R17's placement (scratch copy of flow/cts.tcl, not in the flow)
  inserts no delay buffers (1,397 in R17) and gives a register mean of 638.0 ps with setup.tcl's clock wire
  resistance, against 727.6 ps for R17's tree by the same probe, but a spread of 442.4 to 801.6 ps from the 5th to
  the 95th percentile against 682.9 to 778.5 ps; the balance step found 716 gates outside 40 ps before its first
  move, made 20 moves in about 65 minutes and was stopped. Whether a tree without the builder's delay buffers can be
  balanced is not known; the balance step, which measures after every move, is too slow for that many gates.

Not checked
-----------

- Whether the channel column at x = 160 to 200 um routes with more congestion iterations.
- Setup after the route stage's repair.
