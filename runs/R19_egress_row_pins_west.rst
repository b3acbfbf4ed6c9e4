R19: egress buffer 0 with its pins to the west
==============================================

In R17b, 1,972 of the 2,163 global-route overflows after hold lay over egress buffer 0 and along its west side: the
50% band reaches 111.5 um west of the egress row, and with buffers 0 and 1 facing one channel, the nets from the
egress cells west of the row cross buffer 0 on M6 to reach its pins (record R17). R19 keeps the band of R17 and turns
the row instead, so that the pins that the western cells reach first face them.

Change
------

flow/floorplan.tcl places the egress row as R0, MY, channel, R0, MY, channel, from east to west flush with the core
edge less its last channel:

- buffer 0 turns its pins west, to the open side of the row, where the band's western part and the checksum stand;
- buffers 1 and 2 face each other across the one inner 12 um channel (12.11 um after snapping);
- buffer 3 turns its pins east, to a channel against the core edge (10.81 um after snapping, x 316.21 to 327.02 um);
- the inner and the east channels keep their soft blockages; nothing else changes (guide, tree, hold, route).

The floorplan check passes it (every pin edge faces at least 10 um). Buffers stand at x 162.43, 200.02, 245.38 and
282.96 um (R17: 165.46, 210.82, 248.40, 293.76 um). The run is a clone of ebabee4 with this floorplan, which is the flow
of 3ac8046 (the two differ in the floorplan only), with its own build folder, from R17's synthesis (reused by content), placement on six threads, then the tree (12 threads), the
tree's repair and hold without the balance step, as R17b, and the global route probe (five iterations, clocks on M2
to M7) of flow figures. Figures at the slow corner with the placement estimate unless noted.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 / R17b (buffers 0 and 1 facing one channel)
     - R19 (buffer 0's pins west, buffer 3's pins east)
   * - worst setup at the start of placement's repair_timing
     - -596.3 ps, 625 endpoints
     - -502.5 ps, 480 endpoints
   * - setup after placement
     - -255.8 ps, TNS -38.1 ns: u_egress to u_egress -255.8 ps (158 endpoints), fwd_out_tready to u_egress
       -194.8 ps (355), fwd_out_tready to u_counters -119.1 ps (6), u_egress to fwd_out_tdata -108.4 ps (2)
     - -284.9 ps, TNS -2.7 ns: u_egress to u_egress -284.9 ps (25 endpoints), u_tracker to u_tracker -11.6 ps (3),
       fwd_out_tready to u_egress -6.7 ps (123), u_merge to u_merge -4.8 ps (3)
   * - standard cell area, instances, placed
     - 21,210.3 um2, 128,992
     - 21,251.8 um2, 128,838
   * - global route probe of the placed design
     - 77 overflows, 72 over and beside buffer 0; 2,314,210 um
     - 58 overflows (M2 5, M3 11, M4 6, M5 8, M6 28), 44 in the tile x 160 to 200 um, y 30 to 90 um; 2,365,234 um
   * - worst setup at the start of the tree's repair (R17b / R19)
     - -347.6 ps, 1,292 endpoints, endpoint TNS -117.3 ns
     - -325.9 ps, 1,807 endpoints, endpoint TNS -109.5 ns
   * - leaf, middle buffers; builder's delay buffers
     - 3,327, 452 (400 gates with leaves); 1,397
     - 3,131, 444 (394 gates with leaves); 1,386
   * - setup after the tree's repair (R17b / R19), repair_timing's final line
     - -342.6 ps, endpoint TNS -64.6 ns, 1,068 endpoints
     - -269.8 ps, endpoint TNS -52.2 ns, 1,241 endpoints
   * - hold cells and scan input delay cells (R17b / R19)
     - 21,437 and 8,700 (30,137); u_egress 10,563, its SRAM inputs 769
     - 17,232 and 8,081 (25,313); u_egress 6,812, its SRAM inputs 11; none in the tracker loop
   * - fast-corner hold misses after the hold stage
     - 175
     - 76
   * - global route after hold, five iterations, clocks on M2 to M7
     - 2,163 overflows (R17b, the route stage), 1,972 over and beside buffer 0; 2,837,988 um
     - 623 overflows (M2 101, M3 81, M4 104, M5 47, M6 257, M7 33), 2,885,015 um; 13 min 16 s on eight threads
       (probe on hold.odb, the route stage's settings)

The placed design is drawn in doc/placed_r19.png (from R19's placed.def by flow/layout_image.py): the band holds
the egress cells from x = 54 um to the east edge, the checksum stands against buffer 0's pin edge, the inner
channel holds a column of egress cells legalized there after global placement (its soft blockage binds global
placement only), and the east channel is empty.

Where R19's overflows after hold lie, in 40 x 30 um tiles (the congestion report's gcells summed)::

     y \ x   0     40     80    120    160    200    240    280    320
     180      0      0      0      0      0      0      0      1      0
     150      0      0      0      0      0      0      0      0      0
     120      0      2     15      9     96     18      2     12      0
      90      0      0      1      0     94      7      0      1      0
      60      0      0      0     67    194      1      0      0      0
      30      0      0      0      0     94      6      0      0      0
       0      0      0      0      0      3      0      0      0      0

481 of the 623 lie in the column x = 160 to 200 um, over buffer 0 (x 162.4 to 195.7 um) and in the band above it.
The probe reports no timing; setup at global route of R19 was not measured.

Decision
--------

The turned row is better than the row of pairs in every figure measured but one, the worst setup slack at
placement (-284.9 against -255.8 ps): setup TNS at placement (-2.7 against
-38.1 ns), setup after the tree's repair (-269.8 against -342.6 ps), hold and scan input delay cells (25,313 against
30,137), and the global route after hold (623 against 2,163 overflows). It is main's floorplan from 3ac8046. The entry
figures for a detailed route are still not met (623 overflows, setup far below -30 ps, 76 fast hold misses), so no detailed route
was started. What is left over buffer 0 and the setup of the patch_length paths (u_egress to u_egress, -284.9 ps at
placement) are the next causes to read.
