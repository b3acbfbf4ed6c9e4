R6: global route of the balanced base
=====================================

Run R6 takes R5's placement through the flow of commit 610daf2: the tree (identical to R5's, the tree builder repeats
at 12 threads), the balance step (the same ten moves as T1), setup repair on four threads, the hold stage and the
global route with the adjustment of 0.15. Run E2 is the same global route with five passes to remove overflow in
place of the default 50 (``ROUTE_CONGESTION_ITERATIONS``). Neither was detail-routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (no balance, no hold stage)
     - R6 (50 passes)
     - E2 (5 passes)
   * - setup after the tree's repair, placement estimate
     - -120.7 ps, TNS -1.6 ns
     - -117.6 ps, TNS -2.3 ns
     - as R6
   * - hold stage, fast corner alone
     - not run
     - 4,636 failing endpoints before, none after; 17,602 hold cells, none in the tracker loop
     - as R6
   * - global route time
     - 1 h 46 min
     - 1 h 40 min
     - 5 min 36 s
   * - overflow left, usage
     - 24, 37.74%
     - 24, 38.10%
     - 9,018 (5,937 on M6, 2,584 on M4), 31.23%
   * - wire length
     - 2,373,491 um
     - 2,403,793 um
     - 1,981,483 um
   * - setup, global-route estimate (WNS, TNS)
     - -2,603.0 ps, -779.2 ns
     - -2,525.2 ps, -817.8 ns
     - -917.6 ps, -192.7 ns
   * - hold, global-route estimate, both corners loaded
     - -298.1 ps
     - -313.3 ps
     - -205.5 ps
   * - worst slew
     - 5.92 ns
     - 4.77 ns or more (R6's report was overwritten by E2's; 4.77 ns is the fourth line read from it)
     - 2.18 ns

The figures with both corners loaded mix the corners for the divided clock (run H1); sign-off times one corner at a
time.

Where the overflow is
---------------------

After five passes 5,731 of the congested cells in the router's report lie at x = 150 to 200 um and y = 0 to 100 um,
that is over the egress buffer u_buffer0 (x = 165.5 to 198.7 um) and just west of it, and almost all of the
overflow is on the horizontal layers M4 and M6. u_buffer0 is mirrored so that its pins face the channel that it
shares with u_buffer1, on its east edge, while the placer put part of the egress logic west of it. Its data then
crosses the macro, where M2 and M4 are blocked and M6 is the only horizontal layer left for signals. The 45
further passes of the default remove that overflow down to 24 by sending nets far around it, which adds 420,000 um
of wire and takes the worst setup slack from -918 to -2,525 ps. The 24 that stay are at the top of the same
channel and on u_buffer0's pin edge.

What follows
------------

- The egress logic that reads and writes u_buffer0 has to stay north of the buffers, or u_buffer0's pins must face
  that logic. Both are floorplan changes (a placement region for the egress data path, or the buffer's
  orientation against the plan's rule of facing pairs) and were not tried in this session.
- Run R7 put a soft blockage 12 um high over each egress channel's mouth, 8 um wider than the channel on each side
  (a scratch change to the floorplan script, not in the repository; a first try with a partial blockage of 30%
  density stopped in placement, since check_placement counts the taps under it as outside the rows). Placement
  kept the mouths clear (-104.5 ps), and the tree, balance, repair and hold stages ran (4 fast-corner hold misses
  left, 18,577 hold cells). Its global route with five passes (E3, 7 min 29 s) left 8,987 overflows, 5,782 on M6 and
  2,427 on M4, again over and west of u_buffer0, with setup at -878.9 ps (TNS -141.9 ns) and 2,006,144 um of wire.
  The mouths are therefore not the cause. R7's route with fifty passes was stopped unfinished.
- How many passes the base should take is open: five leave 9,018 overflows for the detailed router, fifty double
  the timing damage. A detailed route of either was not made.
