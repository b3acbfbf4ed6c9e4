Run table
=========

One row per run that reached a stage. Slack is at the slow corner (SS, 0.63 V, 100 C per the kit's views) with
the flow's parasitic estimate unless the row says otherwise. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1
   :widths: 7 9 12 8 8 9 8 9 7 11 11

   * - Run
     - Commit
     - Stage reached
     - Period
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - S1
     - 46db173
     - synthesis, MERGE_UNITS = 2
     - 909 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,029
     - 157,265
   * - S2
     - a473ed7
     - synthesis, MERGE_UNITS = 1
     - 909 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,963
     - 131,267
   * - S3
     - c5b1cf5
     - synthesis, MERGE_UNITS = 1, 409 clock gates
     - 909 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,800
     - 96,439
   * - P0
     - 46db173 (RTL), 3ba34f9 (flow)
     - placement, MERGE_UNITS = 2, no clock gates
     - 909 ps
     - -188.6 ps
     - -1,527.9 ns
     - -11.1 ps (ideal clocks)
     - n/a
     - n/a
     - 21,199
     - 168,794 (160,816 without taps)
   * - IR1
     - 40d0aaf
     - floorplan power grid, static drop 29.8 mV (4.73%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - P1
     - 16b5003 (RTL), 3ba34f9 (flow, tree by odb)
     - placement
     - 909 ps
     - -144.0 ps
     - -934.1 ns
     - -12.2 ps (ideal clocks)
     - n/a
     - n/a
     - 17,216
     - 113,388 (106,108 without taps)
   * - P2
     - 40d0aaf
     - placement
     - 909 ps
     - -91.1 ps
     - -137.7 ns
     - -12.4 ps (ideal clocks)
     - n/a
     - n/a
     - 17,422
     - 114,303 (107,023 without taps)
   * - P3
     - 5c2b928
     - placement (CI run from a clean clone)
     - 909 ps
     - -226.0 ps
     - -2,164.8 ns
     - -12.5 ps (ideal clocks)
     - n/a
     - n/a
     - 17,371
     - 114,209 (106,929 without taps)
   * - S4
     - 5c2b928
     - synthesis (in P3), 96-entry egress, write-behind tracker
     - 909 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,110
     - 104,877
   * - P4
     - f113eea
     - placement (CI run from a clean clone)
     - 909 ps
     - -27.7 ps
     - -3.4 ns
     - -12.5 ps (ideal clocks)
     - n/a
     - n/a
     - 17,350
     - 114,327 (107,047 without taps)
   * - G4
     - f113eea
     - global route of P4 (make groute)
     - 909 ps
     - n/a
     - n/a
     - n/a
     - 0 (32.9% usage)
     - n/a
     - 17,350
     - 114,327
   * - C1
     - 978eaff
     - clock tree built, before repair (cts_tree.odb)
     - 909 ps
     - -549.5 ps
     - -1,531 ns
     - -826.9 ps
     - n/a
     - n/a
     - n/a
     - n/a
   * - R1
     - 978eaff
     - global route of C1 without repair, stopped (GRT-0228)
     - 909 ps
     - n/a
     - n/a
     - n/a
     - not reached
     - n/a
     - n/a
     - n/a
   * - C2
     - bb9eced (tree), dfc3a95 (repair)
     - clock tree through the divider gate, setup repair, no hold repair (cts.odb)
     - 909 ps
     - -33.5 ps
     - -2.6 ns
     - -234.4 ps
     - n/a
     - n/a
     - 18,792
     - n/a
   * - R2
     - 33bdbda
     - global route of C2 (adjustment 0.15), detailed route stopped (memory)
     - 909 ps
     - -819.9 ps (global-route estimate)
     - -109.1 ns
     - -311.7 ps
     - 0 (28.99% usage)
     - not reached
     - 18,792
     - n/a
   * - H1
     - 56653f8
     - hold stage on C2's tree (scratch, not routed): scan-input delay cells, guarded repair at the fast corner
     - 909 ps
     - -435.5 ps (slow corner alone)
     - -107.0 ns
     - -9.4 ps, 2 endpoints (fast corner alone)
     - n/a
     - n/a
     - n/a
     - 20,792 hold cells
   * - R3
     - a320890
     - detailed route of R2's global route, first pass done, second stopped at 40% to 50% (no database)
     - 909 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - 93,346 (router, after its first pass)
     - 18,792
     - n/a
   * - R4
     - f4114ab (flow), 6a5653b (RTL)
     - one detailed-route pass of R2's global route, fill, GDS; sign-off timing and layout groups (extracted)
     - 909 ps
     - -817.7 ps (extracted)
     - -118.1 ns
     - -306.8 ps slow, -240.6 ps fast
     - 0 (R2)
     - 93,346 (router, one pass)
     - n/a
     - 111,384 standard cells, 176,591 fill
   * - R5
     - 0311ba9 (clean clone)
     - ``make signoff`` from an empty build folder, stopped by hand at the start of detailed routing
     - 909 ps
     - -2,603.0 ps (global-route estimate); -120.7 ps after the tree's repair
     - -779.2 ns
     - -239.8 ps (after the tree, placement estimate)
     - 24 (37.74% usage, after 50 extra passes)
     - not reached
     - 18,903
     - 111,635
   * - T1
     - balance step as in ``flow/tree_balance.tcl`` (scratch driver for repair)
     - R5's tree balanced, setup repair and the hold stage (3 threads, not routed)
     - 909 ps
     - -179.3 ps (slow corner alone)
     - -8.91 ns
     - none failing, +0.9 ps (fast corner alone)
     - n/a
     - n/a
     - n/a
     - 17,602 hold cells
   * - R6
     - 610daf2
     - R5's placement, balanced tree, setup repair, hold stage, global route (50 passes), not detail-routed
     - 909 ps
     - -2,525.2 ps (global-route estimate); -117.6 ps after the tree's repair
     - -817.8 ns
     - none failing at the fast corner after the hold stage (placement estimate); -313.3 ps global-route estimate
     - 24 (38.10% usage)
     - not reached
     - n/a
     - 17,602 hold cells
   * - E2
     - 610daf2, ``ROUTE_CONGESTION_ITERATIONS=5``
     - R6's hold stage, global route with five passes to remove overflow
     - 909 ps
     - -917.6 ps (global-route estimate)
     - -192.7 ns
     - -205.5 ps (global-route estimate)
     - 9,018 (31.23% usage)
     - not reached
     - n/a
     - n/a
   * - E3
     - 0c7f7a0 flow, scratch floorplan (soft blockage over the egress channel mouths, run R7)
     - R7's hold stage, global route with five passes to remove overflow
     - 909 ps
     - -878.9 ps (global-route estimate)
     - -141.9 ns
     - -351.2 ps (global-route estimate); 4 fast-corner misses after the hold stage
     - 8,987 (31.63% usage)
     - not reached
     - n/a
     - 18,577 hold cells
   * - R8
     - flow of the commit that adds runs/R8_egress_guide.rst (egress placement guide, five global-route passes)
     - R5's synthesis, guided placement, balanced tree, setup repair, hold stage, global route, one detailed-route
       pass, fill, GDS, whole sign-off
     - 909 ps
     - -403.0 ps (global-route estimate); -186.5 ps after the tree's repair
     - -271.1 ns
     - 2 fast-corner misses after the hold stage; -196.8 ps global-route estimate
     - 34 (31.52% usage)
     - 91,395 router violations after one pass; sign-off: 3,293 deck markers, 13,719 routing shorts; setup
       -548.9 ps and hold -45.9 ps extracted (slow); 512 registers unclocked
     - 20,867.1 (sign-off)
     - 17,513 hold cells, 11,334 scan-input delay cells
   * - R9
     - f48cc7c and a71950e (clock pins left on no net by the tree builder reconnected; repair_design after global route)
     - R8's placement, tree, balance, setup repair, hold stage, global route with repair_design, one detailed-route
       pass, fill, GDS, whole sign-off
     - 909 ps
     - -318.4 ps (global-route estimate); -425.4 ps extracted (slow)
     - -264.9 ns (extracted, slow)
     - -49.6 ps slow, -35.3 ps fast (extracted), scan inputs
     - 45 (31.47% usage)
     - 90,208 router violations after one pass
     - n/a
     - 18,711 hold cells, 12,177 scan-input delay cells
   * - F1
     - scratch floorplan with IR2's grid of 8a9d69f (egress channels 30.24 um, not committed)
     - placement, global route estimate (five passes, adjustment 0.3)
     - 909 ps
     - -160.4 ps (placement)
     - -1,449.1 ns (placement)
     - n/a
     - 3,172 (47.13% usage), over and west of egress buffer 0
     - n/a
     - 17,777.0
     - 116,321 instances
   * - IR2
     - 8a9d69f (bank M5 straps, M7 at 5.4 um) on F1's floorplan
     - power grid, own IR figure
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - own drop 3.32% against 3.59% on the R9 grid (0.63 V, 80 mW budget load)
   * - X1
     - 1fa7f95 (layer capacitances fitted to R9's sign-off SPEF)
     - R9's global-route database timed again with the new estimate
     - 909 ps
     - -417.6 ps (global-route estimate; sign-off -425.4, kit values -318.4)
     - -420.5 ns (sign-off -265.0)
     - -52.6 ps slow, -34.5 ps fast
     - n/a
     - n/a
     - n/a
     - R9's netlist
   * - H2
     - 9157728 (scan chains ordered by clock leaf)
     - R9's tree, scratch session, fast corner
     - 909 ps
     - n/a
     - n/a
     - 3,742 scan inputs under their margin, against 11,112 under 3 ps
     - n/a
     - n/a
     - n/a
     - 4,853 leaf-to-leaf hops against 20,936
   * - ECO0
     - c4369c4 and a385f8f (post-route stage, ECO round 1), dry run
     - R9's routed database with sign-off's SPEF; repair and round 1 without the detailed route (DRT-1231 at 14.5 GB)
     - 909 ps; 877 ps
     - -228.3 ps at 909 (estimate, from -425.4); -340.8 ps at 877 (from -457.4)
     - -25.9 ns at 909; -155.0 ns at 877
     - -16.5 ps fast at 909 (from -35.3)
     - n/a
     - n/a
     - n/a
     - stage: 2,502 added, 1,580 resized; round 1: 501 added, 2,566 re-mastered
   * - S5
     - 967df38 (FLAT_SYNTHESIS = 1), R9's RTL
     - flat synthesis, placement (4 threads)
     - 909 ps
     - -169.3 ps (placement; R9 -88.2)
     - -954.1 ns (R9 -198.3)
     - n/a
     - n/a
     - n/a
     - n/a
     - 99,169 synthesized (10,056 inverters), 111,352 placed
   * - C3
     - scratch copy of flow/cts.tcl (tree built by level, gates cloned to leaves), not in the flow
     - R9's placement, tree and part of setup repair
     - 909 ps
     - -438.9 ps after the tree (placement estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clk_core insertion 425 to 794 ps slow, 427 buffers and 827 gate copies
   * - R10
     - 313cff2 RTL, flow of 5f0b6e5
     - synthesis to hold; global route stopped (GRT-0228)
     - 909 ps
     - -674.1 ps placed (-381.1 ps datapath only); -317.8 ps after the tree's repair
     - -2,299.3 ns placed
     - 7,447 scan input delay cells and 13,041 hold cells
     - stopped at an edge usage of 3,414 against 3,300 in the egress band
     - n/a
     - n/a
     - 118,019 synthesized, 131,655 placed
   * - R10b
     - 313cff2 RTL, flow of 6aafee7
     - placement and tree; the rest was lost when the machine was replaced
     - 909 ps
     - -184.0 ps placed; -255.5 ps at the start of the tree's repair
     - -45.9 ns placed
     - n/a
     - n/a
     - n/a
     - n/a
     - 130,243 placed
   * - R11r
     - R10b with a routability-driven timing pass (not committed)
     - lost in the first timing-driven pass when the machine was replaced
     - 909 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - M1
     - 6e08bef to 8dc2ae5 (merge and ingress RTL)
     - synthesis of ingress, merge and checksum alone, and a placement of that slice alone
     - 909 ps
     - residue_byte from anywhere 518.7 ps arrival placed (752.2 before)
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,965 for the slice (6,718 before)
     - 51,983 for the slice (51,895 before)
   * - V1
     - b0593ed and 7dcb6f9 (make views on R9's database and sign-off's SPEF)
     - hand-off views of the base
     - 909 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - B3
     - 3c13580 (testbench)
     - bench, mutants and coverage; the mutant check's harness at seeds 1 to 30
     - 909 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E7
     - 124e4b0 (egress RTL)
     - synthesis of the egress alone
     - 909 ps
     - latest fwd_out_tready arrival 634.4 ps (721.8 before)
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,453.7 for the egress
     - 42,255 for the egress
   * - M2
     - dda1ab1 to e3fae4a (tracker and reverse RTL)
     - synthesis of tracker and reverse, and a placement of them alone
     - 909 ps
     - worst tracker endpoint 781.3 ps arrival placed (791.9 before)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,510 for the two units
   * - R12
     - 4fda083
     - placement (126 min); stopped before the tree
     - 909 ps
     - -100.9 ps
     - -33.2 ns
     - n/a
     - 14 after five iterations (placed database)
     - n/a
     - 20,785.5
     - 126,542 placed
   * - R13
     - 4fda083 RTL, placement of dac6cbc
     - placement (41 min) and tree; stopped in the balance step
     - 909 ps
     - -137.4 ps
     - -48.5 ns
     - n/a
     - 6 after five iterations (placed database)
     - n/a
     - 20,798.5
     - 126,679 placed
   * - R14
     - dac6cbc
     - placement (38 min), tree, hold; global route stopped on GRT-0228
     - 909 ps
     - -42.1 ps placed; -149.4 ps after the tree's repair
     - -0.6 ns placed; -25.6 ns after the tree's repair
     - 6,515 scan input delay cells and 10,966 hold cells, 2 fast misses left
     - 9 after five iterations (placed database); the route stage stopped at an edge usage of 3,621 against 3,300
     - n/a
     - 20,855.2 placed
     - 115,802 synthesized, 127,093 placed
   * - TX1
     - scratch copy of flow/cts.tcl (gate copies of at most 24), not in the flow
     - R14's placement and tree
     - 909 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clk_core register mean 838.5 ps against 800.5 ps, 902 gate copies
   * - R15
     - 214185e (gate copies), R14's placement
     - tree and balance; stopped in detailed placement at the end of the balance step (DPL-0036, 300 cells)
     - 909 ps
     - n/a
     - n/a
     - n/a
     - 376 for the tree alone (probe, no non-default rules)
     - n/a
     - n/a
     - 2,446 gate copies; clk_core register mean 843.6 ps after the balance step
   * - R15b
     - as R15, balance step skipped
     - repair after the tree; stopped in detailed placement (DPL-0036, 325 cells)
     - 909 ps
     - -697.0 ps after the tree, before repair
     - -217.3 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - as R15
   * - LB1, LB2
     - d4ac8b2 before its comments (LB1 with the skip list broken), R14's placement
     - tree alone, and global route probes
     - 909 ps
     - -277.5 ps after the tree (LB1)
     - -53.4 ns (LB1)
     - n/a
     - LB2: 5,431 with clocks on M4 to M7, 298 on M2 to M7
     - n/a
     - n/a
     - LB2: 2,902 leaf buffers, 304 middle buffers, 1,610 builder delay buffers; register mean 523.9 ps (probe)
   * - R16
     - d4ac8b2 (gated leaf buffers, clocks on M2 to M7), R14's placement
     - tree, balance, repair, hold, global route; stopped in the repair after global route
     - 909 ps
     - -103.6 ps after the tree's repair; -725.6 ps at global route
     - -28.5 ns after the tree's repair; -387.6 ns at global route
     - 7,901 scan input delay cells and 15,036 hold cells, 20 fast misses left
     - 15,191 after five iterations
     - n/a
     - n/a
     - register mean 813.7 ps after the balance step (its measure), 7 gates outside 40 ps
   * - R16b
     - as R16, balance step skipped
     - repair, hold, global route; stopped in the repair after global route
     - 909 ps
     - -124.9 ps after the tree's repair; -860.1 ps at global route
     - -30.1 ns; -402.2 ns
     - 8,025 scan input delay cells and 16,797 hold cells, 31 fast misses left
     - 16,226 after five iterations, 11,800 in the egress band
     - n/a
     - n/a
     - band at 82% of its area after hold
   * - R17
     - 69b48d3 (egress band for 50% fill, leaf buffers sized by load)
     - placement, tree, balance, repair, hold, global route (stopped by hand in the repair after global route)
     - 909 ps
     - -255.8 ps placed; -339.7 ps after the tree's repair; -656.5 ps at global route
     - -38.1 ns placed; -61.2 ns after the tree's repair
     - 8,675 scan input delay cells and 21,211 hold cells, 179 fast misses left
     - 225 for the tree alone (probe); 2,056 after five iterations
     - n/a
     - 21,210.3 placed
     - 128,992 placed instances; register mean 728.5 ps after the balance step, 16 gates outside 40 ps
   * - R17b
     - as R17, balance step skipped
     - repair, hold, global route
     - 909 ps
     - -342.8 ps after the tree's repair; -662.5 ps at global route
     - -64.2 ns; -250.6 ns
     - 8,700 scan input delay cells and 21,437 hold cells, 175 fast misses left
     - 2,163 after five iterations, 1,972 over and beside egress buffer 0
     - n/a
     - n/a
     - guide 16,667.9 um2 from x = 53.96 um
   * - R18
     - 3b2da86 with fill 0.44 (31.104 um egress channels, guide over the row's rectangle)
     - placement (detailed placement failed on 75 cells)
     - 909 ps
     - -1,242.0 ps at the start of repair_timing, -587.7 ps at its end
     - n/a
     - n/a
     - 161 on the global placement alone (probe, no timing-driven passes)
     - n/a
     - n/a
     - placer counted the macros in the guide as free
   * - R18b
     - as R18 with fill 0.55 (19.440 um channels)
     - placement (detailed placement failed on 1,095 cells)
     - 909 ps
     - -139.2 ps at the start of repair_timing, -31.1 ps at its end, cells on the macros
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R18c
     - 3b2da86 (blockages over the egress macros for global placement)
     - placement; global route probe of the placed design
     - 909 ps
     - -616.6 ps placed
     - -347.2 ns placed
     - n/a
     - 11,945 after five iterations (probe), nine tenths over and west of buffer 0
     - n/a
     - 22,587.3 placed
     - 132,857 placed instances
   * - R19
     - 3ac8046 (egress row R0, MY, channel, R0, MY, channel; run from ebabee4 with that floorplan)
     - placement, tree, the tree's repair, hold, global route probe (balance step skipped)
     - 909 ps
     - -284.9 ps placed; -269.8 ps after the tree's repair
     - -2.7 ns placed; -52.2 ns after the tree's repair
     - 8,081 scan input delay cells and 17,232 hold cells, 76 fast misses left
     - 58 on the placed design (probe); 623 after hold (probe, five iterations)
     - n/a
     - 21,251.8 placed
     - 128,838 placed instances; 1,386 builder delay buffers
   * - R20
     - 26a7711 (two-flop strobe hold; flow of 3ac8046 with the supply count)
     - placement, tree with the balance step, the tree's repair, hold, global route
     - 909 ps
     - -34.7 ps placed; -191.7 ps after the tree's repair; -304.8 ps at global route
     - -2.4 ns placed; -15.1 ns after the tree's repair; -143.7 ns at global route
     - 7,577 scan input delay cells and 17,317 hold cells, 2 fast misses left
     - 350 after hold (route stage, five iterations)
     - n/a
     - 21,206.8 placed
     - 128,641 placed instances; 1,353 builder delay buffers
   * - R20b
     - 4a30fd4 (R20 with the assertion on the strobe hold, which changes the synthesized netlist)
     - placement, tree with the balance step, the tree's repair, hold, global route without the stage's repair
     - 909 ps
     - -50.8 ps placed; -228.8 ps after the tree's repair; -422.9 ps at global route
     - -0.5 ns placed; -43.6 ns after the tree's repair; -163.9 ns at global route
     - 7,239 scan input delay cells and 16,144 hold cells, 17 fast misses left
     - 467 after hold (five iterations)
     - n/a
     - 21,257.9 placed
     - 129,311 placed instances; 1,312 builder delay buffers
   * - R21
     - 5adce27 (the RTL of R20b)
     - the whole flow from synthesis, detailed route (one pass), whole sign-off of final.odb (no post-route repair)
     - 909 ps
     - -50.8 ps placed; -422.9 ps at global route; -391.0 ps extracted (typical -15.6 ps, fast met)
     - -0.5 ns placed; -163.9 ns at global route; -61.0 ns extracted (1,378 endpoints)
     - -101.8 ps slow, -66.6 ps fast extracted; 7,239 scan input delay cells and 16,144 hold cells
     - 467 after hold (five iterations)
     - 7,824 deck markers; 133,270 router markers, 30,703 shorts; 4,438 LVS shorts
     - 25,276.0
     - 146,583 placed instances; SIGNOFF FAIL
   * - R22
     - 10a78cd (the RTL of R20b)
     - the whole flow from synthesis, post-route repair with a new global and detailed route of the whole block,
       whole sign-off of postroute.odb (``make signoff`` as committed)
     - 909 ps
     - -50.8 ps placed; -422.9 ps at global route; -403.8 ps extracted after the repair (typical -16.0 ps, fast met)
     - -0.5 ns placed; -163.9 ns at global route; -24.2 ns extracted (556 endpoints)
     - -94.4 ps slow, -38.2 ps fast extracted; 23,383 delay and hold cells and 3,378 post-route hold buffers
     - 467 after hold, 478 in the repair's global route (five iterations each)
     - 7,939 deck markers; 135,149 router markers, 31,312 shorts; 4,528 LVS shorts
     - 25,692.9
     - 150,519 standard cells; SIGNOFF FAIL
