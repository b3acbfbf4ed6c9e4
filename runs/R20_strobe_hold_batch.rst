R20: the batch with the two-flop strobe hold, laid out to global route
======================================================================

The batch adds the second flop of the AXI4-Lite strobe hold (tpr_sync_level), the supply count before CI's exit
and in every stage that adds cells, the ECO design file written from design.json, and a sign-off target that
judges the handed-off database. Only the first changes the netlist, so the layout starts again from synthesis: the
machine was new and no build folder was kept. R20 runs the flow of 26a7711 in a clone with its own build folder,
every stage as committed (the balance step included), on the pinned thread counts of the Makefile.

Result
------

Figures are at the slow corner with the flow's estimate unless noted.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (3ac8046, balance step skipped)
     - R20 (26a7711, every stage)
   * - worst setup at the start of placement's repair_timing
     - -502.5 ps, 480 endpoints
     - -251.9 ps, 373 endpoints
   * - setup after placement
     - -284.9 ps, TNS -2.7 ns
     - -34.7 ps, TNS -2.4 ns: u_egress to u_egress -34.7 ps (33 endpoints), fwd_out_tready to u_egress -32.7 ps
       (161), u_tracker to u_tracker -21.8 ps (24)
   * - placed instances, standard cell area
     - 128,838, 21,251.8 um2
     - 128,641, 21,206.8 um2
   * - leaf, middle buffers; builder's delay buffers
     - 3,131, 444; 1,386
     - 2,922, 420; 1,353
   * - balance step
     - skipped
     - register mean 715.1 ps before, 715.4 ps after 15 moves; gates outside 40 ps from 84 to 5
   * - setup after the tree's repair, repair_timing's final line
     - -269.8 ps, endpoint TNS -52.2 ns
     - -191.7 ps, endpoint TNS -15.1 ns, 586 endpoints, worst at u_egress/u_buffer0/u_macro/ce_in
   * - scan input delay cells and hold cells
     - 8,081 and 17,232 (25,313)
     - 7,577 and 17,317 (24,894); u_egress 7,708, its SRAM inputs 394; none in the tracker loop
   * - fast-corner hold misses after the hold stage
     - 76
     - 2
   * - global route after hold, five iterations, clocks on M2 to M7
     - 623 overflows (probe), 481 over buffer 0 and the band above it
     - 350 overflows (M2 57, M3 23, M4 68, M5 27, M6 169, M7 6), 2,703,716 um, 10 min 19 s on six threads (the
       route stage)
   * - setup at global route, before the stage's repair
     - not measured
     - -304.8 ps, TNS -143.7 ns; 3,119 slew and 91 capacitance misses, the worst on hold cells before the egress
       SRAM inputs (u_egress/u_buffer2/hold32888, 709.7 ps against 320 ps)
   * - the route stage's repair with the global route's parasitics (repair_design, incremental route)
     - not run
     - 984 buffers in 722 nets, 503 cells resized; setup -303.4 ps, TNS -75.5 ns; 155 slew misses left; the stage
       took 46 minutes in all (from 02:29 to 03:15 UTC); the incremental route wrote no congestion report
   * - supply count
     - not in these stages
     - none unconnected after placement, the tree's repair and both hold stages

Where R20's overflows lie after hold, in 40 x 30 um tiles (the congestion report's gcells summed)::

     y \ x   0     40     80    120    160    200    240    280    320
     150      0      0      0      0      7      0      0      2      0
     120      0      0      2      1     34      8      1     17      0
      90      0      0      1      0     37     28      0      3      0
      60      0      0      0     11    145     11      0      0      0
      30      0      0      0      0     23     19      0      0      0

246 of the 350 lie in the column x = 160 to 200 um, over buffer 0 (x 162.4 to 195.7 um) and the band above it, as
in R19.

Where the hold cells come from
------------------------------

A probe of the balanced tree database at the fast corner alone (the hold stage's setting, before the tree's repair)
counted 24,965 hold misses. Apart from the scan inputs, which the hold stage reorders by leaf first, and the input
ports, the misses are between registers of sibling gated branches, with the capturing register's clock 60 to 150 ps
after the launching one's (median bucket -110 to -100 ps). One example, slack -47.1 ps::

    launch  u_ingress/segment_payload_length[4]  clock at 387.1 ps: gate u_segment_gate, trunk, one builder delay buffer, leaf
    capture u_ingress/entry1[41]                 clock at 480.8 ps: gate u_entry1_gate, trunk, three builder delay buffers, middle, leaf
    data    33.0 ps clock to QN, 6.7 ps OAI21

The balance step measures and moves the gates at the slow corner, where both branches lie within 40 ps; at the fast
corner the chains of BUFx24 delay buffers that the builder put under the trunks keep up to about 100 ps of the
difference. The tree's spread at the fast corner, not the data paths, sets the hold count. This was read on R20 and
not yet acted on.

R20 with thirty congestion iterations
--------------------------------------

The route stage's global route was run again on R20's hold database with 30 congestion iterations in place of 5,
without the stage's repair (GRT_REPAIR = 0), on four threads, to learn whether the overflow is removable::

    iterations   overflow   wirelength     setup at global route       slew / capacitance misses   time
    5            350        2,703,716 um   -304.8 ps, TNS -143.7 ns    3,119 / 91                  10 min 19 s (six threads)
    30           0          2,854,630 um   -977.6 ps, TNS -394.6 ns    4,860 / 150                 1 h 21 min 54 s

The router removed the last overflow in its 24th extra iteration, by detours that add 150,914 um of wire and take
setup at global route from -304.8 to -977.6 ps. The overflow over buffer 0 is therefore a shortage of tracks there,
which more iterations trade for timing. The extra iterations are not adopted.

R20b: the current RTL
---------------------

The assertion on the strobe hold (ade419a) is removed in synthesis, yet the synthesized netlist differs from
26a7711's: 103,350 cell instances against 102,820 (counted in 1_2_yosys.v of the CI clones of 4a30fd4 and
2687331; two syntheses of 26a7711's RTL gave the same counts). R20b runs the flow of 4a30fd4 from that CI clone's
synthesis, floorplan and scan databases (reused by content) in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20 (26a7711)
     - R20b (4a30fd4)
   * - worst setup at the start of placement's repair_timing
     - -251.9 ps, 373 endpoints
     - -220.6 ps, 516 endpoints, at u_egress/patch_length_reg[15]
   * - setup after placement
     - -34.7 ps, TNS -2.4 ns
     - -50.8 ps, TNS -0.5 ns: u_egress to u_egress -50.8 ps (16 endpoints), fwd_out_tready to u_egress -24.9 ps (2)
   * - placed instances, standard cell area
     - 128,641, 21,206.8 um2
     - 129,311, 21,257.9 um2
   * - leaf, middle buffers; builder's delay buffers
     - 2,922, 420; 1,353
     - 3,012, 422; 1,312
   * - balance step
     - register mean 715.1 to 715.4 ps; gates outside 40 ps from 84 to 5
     - register mean 734.6 to 733.8 ps; gates outside 40 ps from 103 to 5
   * - worst setup at the start of the tree's repair
     - -247.2 ps, 866 endpoints
     - -247.8 ps, 1,076 endpoints
   * - setup after the tree's repair, repair_timing's final line
     - -191.7 ps, endpoint TNS -15.1 ns, 586 endpoints
     - -228.8 ps, endpoint TNS -43.6 ns, 1,038 endpoints, worst at u_egress/u_buffer0/u_macro/ce_in
   * - scan input delay cells and hold cells
     - 7,577 and 17,317 (24,894); u_egress 7,708
     - 7,239 and 16,144 (23,383); u_egress 6,358; none in the tracker loop
   * - fast-corner hold misses after the hold stage
     - 2
     - 17
   * - global route after hold, five iterations (without the stage's repair)
     - 350 overflows; setup -304.8 ps, TNS -143.7 ns
     - 467 overflows (M6 188); 2,716,576 um; setup -422.9 ps, TNS -163.9 ns; 2,962 slew misses; 12 min 19 s
Decision
--------

R20 improves on R19 in every figure measured, and R20b, the current RTL, lands near it (worse after the tree's
repair and at global route, with fewer hold cells), but the entry figures for a detailed route (no overflow, setup no
worse than -30 ps at global route, no fast hold miss) are not met: 350 overflows, setup at -304.8 ps at global
route, 2 fast hold misses (R20b: 467, -422.9 ps, 17). No detailed route was started, so the batch has no routed database and no sign-off
figure. The next causes to act on are the tree's spread at the fast corner, which sets the hold count and with it
the cells over buffer 0, and the egress record multiplexer's wire delay.
