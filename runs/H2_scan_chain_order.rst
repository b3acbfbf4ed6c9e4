H2: scan chains ordered by clock leaf
=====================================

Placement stitches the 16 chains by location before the tree exists, so almost every QN-to-SI hop joins flops on
two different clock leaves. Such a hop has no logic, and it misses hold at the fast corner by the skew between its
leaves. On R9 the hold stage put 12,177 delay cells on scan inputs, and about 900 scan inputs still missed hold
after routing by up to 49.6 ps, because the placement estimate does not hold the skew between leaves.

flow/scan_order.tcl, sourced at the start of the scan hold step (flow/hold_scan.tcl), stitches each chain again
once the tree is built. A chain keeps its flops, so the chain lengths and their balance do not change. Its flops
are grouped by the net on their clock pin, each leaf keeps its flops in their old order, and the leaves follow one
another in the order of their flops' mean old position, so the chain still runs the same way through its strip.
The report is reports/scan_order.txt.

The scan inputs of hops between leaves get a hold margin of 20 ps, and the others keep 3 ps.

We tried it on R9's tree (cts.odb) in a scratch session with the fast corner alone and the placement estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9's chains
     - ordered by leaf
   * - hops between two leaves
     - 20,936
     - 4,853
   * - scan inputs under 3 ps of hold slack
     - 11,112 (worst -103.8 ps)
     - 1,759 (worst -97.2 ps)
   * - scan inputs under their margin (20 ps between leaves, 3 ps inside one)
     - 
     - 3,742 (3,732 between leaves, 10 inside one)

Per chain the hops between leaves fall from 1,088 to 1,470 to between 227 and 405. No link buffer of the old chains
had to be removed on R9.

Not run: the hold stage itself with the new order (the count of delay cells that it inserts), the scan-shift trace
on a database with the new order, and any routed figure. The wire length of the chains was not measured.
