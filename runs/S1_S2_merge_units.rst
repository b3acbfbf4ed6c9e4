S1 and S2: first synthesis and the merge-unit count
===================================================

Synthesis is ORFS's Yosys script at the slow corner, hierarchical, with LVT and SLVT cells, an empty adder map and
``-noabc`` (``make synth``). ``flow/report_units.tcl`` counts cells, flops and area per unit from ``1_synth.odb``.
S1 ran at MERGE_UNITS = 2 on commit 46db173, S2 at MERGE_UNITS = 1 on a473ed7, which also carries the unpaired-flag
and descriptor-hold fixes.

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - S1 cells
     - S1 flops
     - S2 cells
     - S2 flops
   * - u_merge
     - 73,841
     - 4,723
     - 48,000
     - 4,004
   * - u_egress
     - 27,520
     - 3,481
     - 27,520
     - 3,481
   * - u_desc_queue
     - 19,839
     - 4,630
     - 19,842
     - 4,630
   * - u_ingress
     - 10,804
     - 2,465
     - 10,804
     - 2,465
   * - u_checksum
     - 8,264
     - 1,487
     - 8,264
     - 1,487
   * - u_reverse
     - 5,328
     - 1,000
     - 5,287
     - 1,000
   * - u_axil
     - 3,738
     - 631
     - 3,730
     - 631
   * - u_tracker
     - 3,203
     - 376
     - 3,203
     - 376
   * - u_strings
     - 2,530
     - 455
     - 2,530
     - 455
   * - u_counters
     - 2,145
     - 409
     - 2,036
     - 408
   * - others
     - 53
     - 10
     - 51
     - 10
   * - total
     - 157,265
     - 19,667
     - 131,267
     - 18,947

Decision
--------

Each merge unit costs about 26,000 cells (two rotators of about 6,400 cells, the unit itself and its share of the
merge's own muxing). MERGE_UNITS = 1 gives the count nearest the planned 48,000 placed instances, and MERGE_UNITS = 3
would add about 26,000 more, so we set MERGE_UNITS = 1. The rate rule then allows one site per beat at full rate, and
each further site in a beat costs a cycle.

Even at MERGE_UNITS = 1 the netlist holds 2.7 times the planned instance count, before scan, hold buffers and taps.
The plan's estimate assumed 3,000 cells per rotator and about 12,300 flops. We count 6,365 per rotator, whose 3,072 two-way byte-lane selects
map to about two cells each (OA211, OR3 and AO33 pairs, with 646 buffers and 516 inverters on the selects), and
18,947 flops.
The egress (27,520 cells) and the descriptor queue (19,842) are the other large units. The specification's size bar
(1.5 times 96,000 synthesized cells) is met, with 9% to spare. Cutting the logic that the function does not need is
open work.

SLVT share after synthesis: 30.8% at S1, 24.6% at S2, against the specification's 32%.
