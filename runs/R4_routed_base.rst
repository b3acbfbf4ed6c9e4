R4: the routed base, one detailed-route pass
============================================

Run R4 takes R2's global route (C2's repaired tree, adjustment 0.15, no hold repair) through ``flow/droute.tcl``
on 12 threads, with ``DROUTE_END_ITER=0``: one pass of the detailed router, then fill. It was run by hand with
the recipe of ``make route`` (the stamps of the earlier stages were left alone), on this machine, with the netlist
synthesised from the RTL of commit 6a5653b. The RTL frozen at 0de8f8e differs from it in one register bit (keep
bit 0 of fwd_out_tkeep, now a constant 1 in the RTL as synthesis had made it); a fresh synthesis of the frozen RTL
gives 104,827 cells (flow/report_units.tcl) and 50 fewer cell instances in the netlist than the synthesis that
was routed, counted by cell references in the two netlists.

First attempt, lost at fill
---------------------------

The first R4 route (flow of commit 0de8f8e) ended its pass after 2 h 06 min of routing, with the same 93,346
violations as R3's first pass (the router repeats exactly at a fixed thread count), and then stopped in fill with
DPL-0050: the fill list named LVT cells only, and the placer fills a gap between SLVT cells with SLVT fillers. The
script wrote nothing before fill, so the route was lost. ``flow/droute.tcl`` now writes route.odb right after the
router, and lists the decap and filler cells of every threshold voltage; on the global-route database that list
placed 176,591 fillers (the RVT names match no master in this design and give DPL-0028 warnings only).

Second attempt
--------------

The second route (flow/droute.tcl of commit f4114ab) started at 14:15 (UTC); pin access and setup took about 35 minutes
and the pass 2 h 14 min, with the router's memory at 47.7 GB at its peak and no swap in use. It repeated R3's first
pass exactly::

    [INFO DRT-0199]   Number of violations = 93346.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Cut Spacing          0      0      2      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0   1666      0   1218      0    140      0     55      0
    EOL                  0   4847      0   1441      0   1091      0    186      0     44      0      9
    Metal Spacing      466   2427      0   6378      0   3628      0   1164      0    308      0     81
    Recheck             29   8395      0   5992      0   2238      0    749      0    204      0     50
    Short                0   8443    461   3512     84   2856    112    775     28    312     14     41
    eolKeepOut           0  21859      0   4890      0   5870      0   1011      0    240      0     30
    [INFO DRT-0267] cpu time = 23:08:47, elapsed time = 02:14:12, memory = 45452.66 (MB), peak = 47749.66 (MB)
    Total wire length = 1530686 um.

check_antennas found no violation (the kit has no antenna rules), fill placed 176,591 cells, and the database, DEF
and GDS were written at 17:03 to 17:04. The GDS was streamed by the flow's do-gds with the platform's layer map in
32 s; the three SRAM views have no layout and stay empty cells (GDS_ALLOW_EMPTY). doc/routed.png is drawn from
the final DEF by flow/layout_image.py (cell and macro outlines; fill covers the rows).

The own layout figures on final.odb: SLVT share 20.64% of 111,384 standard cells (7,280 taps, 176,591 fill and
14 macros left out), against the limit of 32%; the north pin order file is generated again, 1,450 pins, equal to
doc/north_pin_order.txt.

Sign-off on the routed database
-------------------------------

Three parts of sign-off were started on the routed database at 17:04 (UTC), each with its own output folder:
``--only timing -j 8``, ``--only layout -j 4`` and, once the GDS existed, ``--only drc -j 3``. The configuration was
that of commit f4114ab. What they printed before this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - corners, parasitics
     - pass (one extraction with the kit's rules serves the slow and the fast corner)
   * - slack
     - fail, 29 of 48 items: setup -817.68 ps at the slow corner (1,251 of 52,886 endpoints, TNS -118.1 ns),
       -615.9 typical, -530.8 fast, from u_egress take_pair_copy[7] to patch_seq_reg[14] through an AO21x1 whose
       output wire takes 1.09 ns; hold -306.8 ps slow (8,460 endpoints), -240.6 ps fast (13,292), first on scan
       inputs in u_reverse; scan_out[15] in functional mode -240 ps (13 ports); removal from rst_n into the core
       reset synchronizer -60.6 ps (4 endpoints); seven more items in report.json
   * - electrical
     - fail, 1 of 13 items: 1,751 pins over the slew limit at the slow corner (worst 2.18 ns, at that AO21x1's A1),
       8 outputs over their capacitance limit (worst 57.8 fF against 46.08)
   * - placement, grid, macros
     - pass
   * - antenna
     - N/A (the kit has no antenna rules)
   * - power
     - pass, 165.42 mW on the workload with the SRAM figures of [power]; glitch power left out
   * - routing
     - fail, 4 of 47 items: 68,062 rule markers by sign-off's checker (21,622 end-of-line keep-outs on M2) and
       13,299 shorts; no open, nothing above M7 (signals) or M9 (supply); 48 minutes
   * - ir
     - fail: 7.61% on VDD and on VSS (53.3 mV, at clkbuf_leaf_46_clk, (255.7, 179.6) um), fed over the 240 M9 pin
       shapes of each net on the north and south edges
   * - clocks, sdc, constrained, exceptions, drc
     - still running when this record was written; lvs was not started

The own checks on final.odb: scan shift passes (16 chains of 1,562 to 1,563 flops, 24,997 scan flops, 256 bits
each, 17 minutes); the endpoints report with sign-off's extracted SPEF gives 1,263 failing endpoints at 909 ps
(WNS -817.7 ps, TNS -118.7 ns) and 2,236 at 877 ps (WNS -849.7 ps, TNS -173.0 ns).

The slack and electrical misses are those that a repair after global routing would take on (R2 read -819.9 ps
with the global-route estimate); hold is not repaired in the base. The failures stand in signoff/pending.

Next
----

- Repair timing and electrical limits after global routing, and hold once the tree is balanced; then route again.
- Make the whole ``signoff run`` in one go with ``--record``, with LVS, on a routed database.
- Lower the grid's resistance between the edge pins and the middle of the die (7.61% against 3%).

Before the route, the logic and function checks ran on the global-route database's netlist (the same cells as the
routed one, without fill), each with its own output folder and ``-D odb=build/flow/groute.odb``:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
     - Time
   * - structure, crossings (first)
     - structure failed on 3 constant outputs and 4 unread inputs; crossings passed
     - 74 s and 4 min
   * - size, structure, equiv, rtl
     - size, structure (with the three [[allow]] entries) and equiv passed; rtl failed: fwd_out_tkeep[0] differs,
       its RTL register having no partner in the netlist, and 41 registers and 2 macro inputs undecided behind it
     - 20 min (rtl)
   * - rtl with that bit under [[retimed]]
     - error: nothing behind [[retimed]] changed in the random cycles, since the bit is a constant; the entry was
       taken out again
     - 27 min
   * - design, rtl against the RTL of 0de8f8e
     - both passed; 2 of 79,056 compare points rest on 20,000 random cycles (u_merge.last_end[14],
       u_merge.m2_last_end[14])
     - 12 min
   * - lock, design, bench, coverage, mutants against 0de8f8e
     - all passed; 563.26 Gb/s on the workload, the same two mutant survivors as run B1
     - 26 min
   * - gatesim
     - passed, 20 of 20 runs
     - 26 min

The constant outputs (the low bit of each AXI-Lite response, keep bit 0) and the unread inputs (the two byte-offset
bits of each AXI-Lite address) are listed under [[allow]] with their reasons.
