S3: clock gates on the wide registers
=====================================

S2 left 131,267 cells at MERGE_UNITS = 1. Reading the netlist showed where they went: the kit's only flop that
synthesis may use (DFFHQNx1) has no enable, so every register with a load enable became a flop, an inverter and
two cells of hold mux. About 14,000 of the 18,900 flops had such an enable.

Commit c5b1cf5 puts the wide load-enabled registers behind ICGx1 gates in the clock-gate wrapper, 408 of them (409
with the clk_axil gate), each gate's enable being the register's old load enable and its test enable scan_en or scan_mode. It also carries a 7-bit
byte count from the merge to the egress in place of the 64-bit keep.

.. list-table::
   :header-rows: 1

   * - Unit
     - S2 cells
     - S3 cells
     - S3 flops
   * - u_merge
     - 48,000
     - 39,107
     - 3,947
   * - u_egress
     - 27,520
     - 21,527
     - 3,437
   * - u_desc_queue
     - 19,842
     - 9,914
     - 4,630
   * - u_ingress
     - 10,804
     - 6,568
     - 2,465
   * - u_checksum
     - 8,264
     - 5,741
     - 1,373
   * - u_reverse
     - 5,287
     - 4,078
     - 998
   * - u_tracker
     - 3,203
     - 3,275
     - 376
   * - u_axil
     - 3,730
     - 2,629
     - 627
   * - u_counters
     - 2,036
     - 2,036
     - 408
   * - u_strings
     - 2,530
     - 1,513
     - 455
   * - others
     - 51
     - 51
     - 10
   * - total
     - 131,267
     - 96,439
     - 18,726

Standard-cell area fell from 15,963 to 12,800 um2 and the SLVT share rose from 24.6% to 27.1%. The bench status did
not change (nine runs pass, the workload run misses its throughput bar as before).

What this moves elsewhere: 409 gated clock nets for the tree builder, port registers behind gates whose arrival must
stay within the port-skew bound, and gate enables that must meet the gating setup check. None of this was timed at
S3; the placement runs time it.

Still large: about 15,000 inverters remain, roughly one for each flop whose output leaves its module, which
hierarchical synthesis cannot absorb, and each rotator is still about 6,400 cells.
