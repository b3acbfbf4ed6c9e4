R3: the routed base
===================

Run R3 takes R2's global route (C2's repaired tree, adjustment 0.15, no hold repair) through ``flow/droute.tcl`` on
12 threads, on this machine, from the same databases as R2, with the flow files of commit a320890 and
``DROUTE_END_ITER=1``. Its second pass was stopped by hand before the end, so no routed database, fill, GDS or whole
sign-off run exists yet.

Router memory
-------------

R2 stopped three detailed routes at 10% to 20% of the first pass, since their memory grew by about 1.9 GB for every
1% routed, which would have needed about 190 GB for the pass. Six short runs on 7 threads then changed one thing each
and were stopped once the first pass was under way. Each grew at the same rate (10 to 14 GB within about three
minutes of routing):

.. list-table::
   :header-rows: 1

   * - Change to R2's global-route database or run
     - Memory growth
   * - power grid vias between M1 and M2 removed (a scratch copy)
     - unchanged
   * - every power grid shape removed (a scratch copy)
     - unchanged
   * - jemalloc in place of the C library's allocator (``LD_PRELOAD``)
     - unchanged
   * - ``MALLOC_ARENA_MAX=2``
     - unchanged
   * - the tree's non-default rules taken off its 1,362 clock nets (661 rules in the database)
     - unchanged
   * - ``-disable_via_gen``
     - unchanged

A 64 GB swap file on the build disk was then enabled as a margin (a setting of this machine, not of the
repository), and the full route was started on 12 threads. Its memory rose to 36.7 GB near a quarter of the first
pass, fell back to 35.1 GB, and stayed between 35 and 41 GB up to half of the pass, with no swap used. The router
evidently keeps the workers of one batch until the batch ends and then frees them, so memory is bounded by a
batch, not by the die: R2's extrapolation was wrong. That is read from the memory trace, not from the router's
source. The router's own lines::

    Completing 10% with 0 violations.
    elapsed time = 00:03:06, memory = 19136.01 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:08:02, memory = 31915.51 (MB).
    Completing 30% with 24357 violations.
    elapsed time = 00:14:13, memory = 35870.03 (MB).
    Completing 40% with 24357 violations.
    elapsed time = 00:20:42, memory = 36041.45 (MB).
    Completing 50% with 45735 violations.
    elapsed time = 00:35:39, memory = 40897.05 (MB).

At that rate (15 minutes for the fifth tenth of the first pass, and 45,735 violations at half of it) 20 passes would
not have ended in this session. The run was stopped at half of its first pass and started again with
``DROUTE_END_ITER=1``, so that a routed database, however dirty, exists for the whole sign-off run.

The first pass
--------------

With ``DROUTE_END_ITER=1`` the router ran its first pass in 2 h 18 min and then started a second one: the setting
counts passes from 0, so 1 means two. Memory peaked at 47.7 GB by the router's count, with up to 11 GB of the swap
file in use during the pass's last tenth, which took 40 minutes against 13 to 20 for the others. The router's summary
of the pass::

    Completing 100% with 75689 violations.
    elapsed time = 02:17:50, memory = 44837.87 (MB).
    [INFO DRT-0199]   Number of violations = 93346.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Cut Spacing          0      0      2      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0   1666      0   1218      0    140      0     55      0
    EOL                  0   4847      0   1441      0   1091      0    186      0     44      0      9
    Metal Spacing      466   2427      0   6378      0   3628      0   1164      0    308      0     81
    Recheck             29   8395      0   5992      0   2238      0    749      0    204      0     50
    Short                0   8443    461   3512     84   2856    112    775     28    312     14     41
    eolKeepOut           0  21859      0   4890      0   5870      0   1011      0    240      0     30
    Total wire length = 1530686 um.
    Total number of vias = 1709713.

Wire by layer: M2 289,520 um, M3 485,681, M4 326,692, M5 218,528, M6 149,826, M7 60,436, none on M1, M8 or M9.
Half of the violations (45,971) are on M2, where the cells' pins are reached, and almost a quarter are end-of-line
keep-outs there (21,859). The router counted none at 10% and 20% of the pass, and 24,357 at 30%.

The second pass, with swap in use throughout (up to 13 GB), read 93,346 violations at 10% and 20% and 74,491 at
40%, after 67 minutes, and had not reached 50% 29 minutes later, with 15 GB of swap in use. It could not have
ended inside the session, and the router writes nothing before its end, so it was stopped at 09:50 (UTC).

Next
----

- Route again with fewer passes held in memory at once (or more memory) and stream the GDS; the build folder keeps
  R2's global route.
- Routing at this size takes over two hours a pass and the machine's memory: fewer cells (the block is 2.4 times the
  plan), a lighter M2 (a higher adjustment there than the 0.15 on every layer) and a tree with fewer delay buffers
  are the levers, to be judged at global route.
