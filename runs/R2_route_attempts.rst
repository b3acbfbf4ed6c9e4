R2: routing attempts on C2
==========================

The repaired tree of run C2 (cts.odb, no hold repair) was routed with ``flow/route.tcl`` (global route, antennas,
saved as groute.odb) and ``flow/droute.tcl`` (detailed route and fill) at commits dfc3a95 to 33bdbda. No detailed
route finished, so there is no routed database, GDS or whole sign-off run yet.

GRT-0228 of run R1
------------------

R1 ran the global router on the tree before legalization. The tree builder drops its delay buffers on top of each
other, and their pin shapes stacked up to a usage of 3,614 on one edge, over the router's limit. The same tree after
``detailed_placement`` starts global routing without the error. Every later stage reads a legalized database.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Router and adjustment on M2 to M7
     - Threads
     - Result
   * - FastRoute, 0.3
     - 6
     - stopped by hand in its 18th extra pass after 30 minutes, still removing overflow
   * - CUGR (``-use_cugr``), 0.3
     - 4 and 8
     - 52 to 79 s, but 45,122 nets still overflowing after maze routing (84,009 total wire overflow), 1,972,479 um,
       and a 149.5 fF net in the egress patch path that put the worst setup slack at -1,590.7 ps
   * - FastRoute, 0.15
     - 6
     - no overflow after 36 min 46 s, 28.99% usage, 1,826,765 um

The kept global route (0.15) reports, with the global-route parasitic estimate::

    worst slack max -819.9
    worst slack min -311.7
    tns max -109075.0

    Layer     Resource    Demand    Usage (%)
    M2         1475538    575383     38.99%
    M3         1947591    817485     41.97%
    M4         1531951    517363     33.77%
    M5         1688614    394512     23.36%
    M6         1266387    256658     20.27%
    M7         1285967    104199      8.10%

The worst setup paths all end in the egress patch registers (``u_egress/patch_seq_reg``), with one AO21x1 stage of
1,085 ps behind a BUFx5 that drives 25 loads. Setup was -33.5 ps on the same cells with the placement estimate, so
the wires of those nets, not the logic, take the time. The route stage does no repair after global routing yet.

Detailed route
--------------

The first attempt stopped at once with DRT-0509, since this OpenROAD takes the routing layers from
``set_routing_layers`` only; ``flow/droute.tcl`` now does so. On 12 threads the first pass reached 20% after
7 min 41 s with no violations, but its memory grew by about 6.5 GB for every 10% and stood at 35.9 GB of the
machine's 47 GB, so it was stopped before the machine ran out. A 4-thread run on the same guides reached 10% of the first pass
after 8 min 54 s at 17.5 GB, against 19.1 GB at 10% on 12 threads, and was stopped as well. The memory therefore
follows the routed share of the die, not the thread count, and a whole first pass would need well over the
machine's memory. A third run on 12 threads without ``-save_guide_updates`` stood at 19.2 GB at 10% too, so that
option is not the cause.

Not run
-------

Detailed routing to the end, fill, GDS, the whole sign-off run, and the own scripts on a routed database. The own
scripts that read a layout were run on the global-route database instead (see the run table).

Next
----

- Find what holds the detailed router's memory (one pass on a window of the die, and the guides of the largest nets)
  before the next full attempt.
- Repair setup after global routing, with the global-route parasitics, ahead of detailed routing.
