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

SIGNOFF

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
