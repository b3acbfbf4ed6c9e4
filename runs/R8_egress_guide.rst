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
fanout nets in the egress read path, which the route stage does not repair (``GRT_REPAIR=0``).

Detailed route, fill and GDS
----------------------------

``flow/droute.tcl`` on 12 threads (``DROUTE_END_ITER=0``, one pass) started at 02:23 (UTC) and wrote route.odb at
03:38; the pass took 1 h 09 min 47 s with the router's memory at 47.6 GB at its peak (about 0.8 GB of swap in use
while a scratch run shared the machine)::

    [INFO DRT-0199]   Number of violations = 91395.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1606      0   1035      0    181      0     45      0
    EOL                  0      0   5125      0   1443      0   1024      0    151      0     32      0      8
    Metal Spacing      371      0   2676      0   6700      0   3486      0    842      0    200      0     39
    Short                0      1   8997    454   3580    105   3071    115    632     40    358     21     25
    eolKeepOut           0      0  23160      0   4822      0   5652      0    759      0    164      0     24
    Total wire length = 1678040 um.

The pass is about half as long as R4's (2 h 14 min) with about as many violations (R4: 93,346). Fill placed
185,000 cells; the GDS was streamed by ``make gds`` at 03:42. doc/routed.png is drawn from R8's final DEF by
flow/layout_image.py (cell and macro outlines).

Whole sign-off
--------------

``make signoff`` (the whole ``signoff run signoff/omolon_tpr.toml -j 12 --record``, then the project's own checks)
ran on R8's final.odb and GDS from 03:53 with the configuration of commit bdc3ee2; the sign-off ended after
5,042 s with figures written to runs/signoff.csv. A first start from the scratch clone was stopped after eight
minutes, since sign-off found no lock beside it there (lock N/A); the recorded run is the one from the project's
own folder, where lock passes. Its verdict line::

    SIGNOFF FAIL omolon_tpr (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, power,
    ir, drc, lvs, clocks, electrical, constrained; open: routing, slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result on R8
   * - lock, size, placement, design, grid, bench, coverage, mutants, macros, parasitics, corners, exceptions, sdc,
       goals
     - pass
   * - structure, crossings, constrained, equiv, rtl, gatesim
     - fail: the tree builder left the CLK of ``u_desc_queue/slot[2].u_string_gate/u_icg`` on no net without a
       message, so 512 string-byte registers have no clock; every gate-level test then fails at the TCP checksum.
       The tree stage now hangs such a pin on the nearest leaf of its old net (run R9). constrained also lists
       1,512 unconstrained register inputs, 1,498 of them in u_desc_queue, the unit of the unclocked registers
       (counted in sign-off's audit.tsv; not traced further)
   * - power, ir
     - error: they run the workload on the final netlist, which fails for the same reason; no power or drop figure
   * - slack (open)
     - setup -548.9 ps slow (3,920 of 51,374 endpoints, TNS -359.9 ns), -216.0 typical, -85.5 fast, from
       take_pair_copy[0] through the egress read selectors to patch_seq_reg; hold -45.9 ps slow, -32.6 ps fast
       (892 endpoints), nearly all scan inputs; rev_in_ready output setup -142.1 ps; axil_aresetn removal in shift
       -0.3 ps
   * - electrical
     - 3,432 pins over the slew limit at the slow corner, worst 0.623 ns on the read selectors; no capacitance
       miss, so the capacitance row went
   * - clocks
     - port skew of clk_core 60.0 ps against 45.45 (211 of 1,868 port registers); 795 clock pins over 60 ps of
       slew at the typical corner (worst 103.6 ps) in the egress entry registers
   * - drc
     - 3,293 markers over 18 rules, 2,762 of them M4 bends and M4 spacing
   * - lvs
     - 3,927 shorts traced in the GDS (no device extraction: the kit has no LVS deck)
   * - routing (open)
     - 13,719 shorts and the router's rule markers (23,004 end-of-line keep-outs on M2), no open net
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable

Compared with R4's sign-off (timing, layout and DRC groups): setup -548.9 ps against -817.7, hold misses 892 at
the fast corner against 13,292, slew misses 3,432 against 1,751 (the route stage of R8 had no repair after global
routing, R4's neither, but R8's band is denser), shorts 13,719 against 13,299.

Of the project's own checks that ``make signoff`` runs afterwards, scan-shift failed on R8: its chain trace went
back through buffers and inverters only, not through the hold stage's HB delay cells on the scan inputs, so it
found 426 of 24,997 scan flops on chains (10,318 problems) and all 16 chains shifted wrongly. The trace now passes
HB cells as buffers; the 512 unclocked flops would still break the shift on R8, so it is judged again on R9.

The other own checks that ``make signoff`` ran on R8 (reports in build/flow/reports/own/):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R8
   * - xprop
     - pass: 18 control outputs known in all 699 sampled cycles after reset release
   * - reverse-latency
     - pass: worst latency without contention 5 cycles, limit 6
   * - slvt-share
     - pass: 18.10% of 129,878 standard cells (limit 32%)
   * - pin-order
     - pass: 1,450 north pins, equal to doc/north_pin_order.txt but for the header line naming the database
   * - endpoints-877
     - 68 endpoints fail at 877 ps, WNS -156.2 ps (9 at 909 ps, WNS -124.2 ps), with the kit's extraction rules.
       Sign-off's parasitics give -548.9 ps and 3,920 failing endpoints at 909 ps, so the report's own extraction
       reads setup far too well on this database; ``make signoff`` now passes sign-off's SPEF to these reports. The
       877 ps figure with sign-off's parasitics was not made on R8.
   * - clock-figures
     - clk_core registers at the slow corner: insertion 437.8 to 557.8 ps (mean 495.0, spread 120.0 ps); fast
       274.4 to 340.4 ps (66.0 ps); clk_axil 424.8 to 434.4 ps slow; SRAM clock pins 364.5 to 467.1 ps slow;
       standard cells 20,867.1 um2, 45.3% of the free area. Read with the kit's extraction rules, as above.
