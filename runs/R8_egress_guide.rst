R8: egress placement guide
==========================

Runs E2 and E3 put the global route's overflow over and west of egress buffer 0. The placement of R6 shows why:
678 cells driving ``pair_write_data`` (the buffer write multiplexers), 341 driving ``take_data`` (the read
selectors) and about 3,000 other egress cells stood west of buffer 0 (x under 165 um, y under 88 um), counted on
R6's placed.odb by a scratch query. Every write and read data net between them and the two pin channels of the
egress row then crossed buffer 0, where M6 is the only horizontal layer open, and the read data of all four macros
ran west over it: the congestion report names ``pair_read_data`` nets in nearly every overflowing cell.

``flow/place.tcl`` now fences the egress cells (not the macros) for global placement into the band between the
egress row and the tracker banks, from 20 um west of the row to the east edge of the core (145.5 to 327.0 um by
88.2 to 149.2 um: 27,279 cells of 5,391 um2 in 11,083 um2), and removes the fence right after global placement, so
that repair, clock and hold buffers are legalised anywhere, channels included.

Run R8 takes R5's synthesis, floorplan and scan netlist (unchanged) through the flow of commit 3e8879c with that
``flow/place.tcl`` and ``ROUTE_CONGESTION_ITERATIONS=5``, which is the flow of the commit that adds this record, in a
scratch clone with its own build folder. A repeat of R6's fifty-pass global route, started at the same time on the
old placement, was stopped at its 40th extra pass once R8's route had ended.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 / E2 (no guide)
     - R8 (guide)
   * - egress cell area in the 25 um tiles west of buffer 0 and under its top (x 125 to 165 um), placement
     - about 690 um2 (hold database)
     - about 40 um2 (placement database), nearly all of it repair buffers
   * - placement: instances, standard-cell area, setup (WNS, TNS)
     - 114,572, 17,460.6 um2, -99.2 ps, -117.0 ns
     - 115,352, 17,652.9 um2, -88.2 ps, -198.3 ns
   * - tree balance
     - ten moves, every gate group within 40 ps
     - seven moves (four buffers removed, three gates moved); u_reverse/u_input_gate stays at +48.8 ps
   * - setup after the tree's repair (cts_timing.txt)
     - -117.6 ps
     - -186.5 ps, TNS -147.6 ns
   * - hold stage, fast corner alone
     - 4,636 failing endpoints before, none after; 17,602 hold cells
     - 4,443 before, 2 after; 17,513 hold cells, none in the tracker loop; 11,334 scan-input delay cells
   * - global route: passes, time
     - 50 passes 1 h 40 min (R6); 5 passes 5 min 36 s (E2)
     - 5 passes, 11 min 29 s
   * - overflow left, usage
     - 24, 38.10% (R6); 9,018, 31.23% (E2)
     - 34 (16 on M6, 12 on M4), 31.52%
   * - wire length
     - 2,403,793 um (R6); 1,981,483 um (E2)
     - 1,952,572 um
   * - setup, global-route estimate (WNS, TNS)
     - -2,525.2 ps, -817.8 ns (R6); -917.6 ps, -192.7 ns (E2)
     - -403.0 ps, -271.1 ns
   * - hold, global-route estimate, both corners loaded
     - -313.3 ps (R6); -205.5 ps (E2)
     - -196.8 ps
   * - pins over the slew or capacitance limit, global-route estimate
     - 1,751 slew misses on R4's sign-off
     - 1,627 lines in route_timing.txt, the worst 586 ps against 320 on egress AO inputs

The guide removes the egress congestion and the detours behind R6's setup figure. Setup after the tree's repair is
69 ps worse than R6's and the total negative slack is larger: the fence keeps egress cells out of the space west of
the row that they had used, and the band runs at about half egress cells. The slew misses at global route are
fanout nets in the egress read path, which the route stage does not repair (``GRT_REPAIR=0``). R8's global route
is the base that is detail-routed next.
