ECO0: dry run of the post-route repair stage and ECO round 1 on R9
==================================================================

The post-route repair stage (``make postroute``, flow/postroute_setup.tcl, postroute_hold.tcl, postroute.tcl) and
ECO round 1 (eco/round1.tcl at 877 ps) were tried on copies of R9's route.odb and final.odb, with the parasitics
of R9's whole sign-off (SS.spef, FF.spef) and 4 threads (3 for the round). Each repair session loads one corner.
The figures are the sessions' own timing: sign-off's parasitics for every net that was not changed, and no wire
parasitics (wire load models, EST-0027) for the nets that the session made or changed.

At the start both sessions read exactly sign-off's figures for R9 (setup -425.4 ps and hold -49.6 ps slow, hold
-35.3 ps fast), so the SPEF and SDC are read as sign-off reads them.

Stage at 909 ps
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R9, sign-off's SPEF
     - after the stage's repair (estimate)
   * - setup, slow: WNS, TNS, failing endpoints
     - -425.4 ps, -265.0 ns, 3,768
     - -228.3 ps, -25.9 ns, 454
   * - hold, slow
     - -49.6 ps (541 endpoints)
     - -49.6 ps (543); hold is repaired at the fast corner only
   * - hold, fast
     - -35.3 ps (916 endpoints)
     - -16.5 ps (1 endpoint)
   * - setup, fast
     - met, +64.3 ps
     - met, +64.3 ps
   * - slew misses, slow
     - 1,322
     - 56
   * - cells changed
     - 
     - 2,502 added (596 repair buffers, 1,906 hold cells), 1,580 resized, 0 removed, 0 moved

Setup and slew took 41 minutes (repair_design 494 nets, then repair_timing with four passes), hold 13 minutes,
each session about 3.7 GB. The nets to reroute came to 18,108 (15,624 old wires destroyed), because every load
behind a new buffer counts.

The route session did not finish. Incremental global routing of those nets took about 12 minutes at 2.5 GB.
detailed_route then stopped at the start of its first pass with::

    [ERROR DRT-1231] Pin u_desc_queue/slot\[7\].string_bytes\[247\]$_DFF_P_/D does not have access point

while its memory was 14.5 GB and still rising (6.9 GB at 11:54:51, 14.5 GB at 11:58:12). The run was stopped at
14 GB RSS. No routed, filled postroute.odb exists, so there is no extracted figure after the repair, and the
count against the base was not run on a finished database.

ECO round 1 at 877 ps
---------------------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - R9 at 877 ps, sign-off's SPEF
     - after repair_design
     - after 2,500 LVT to SLVT swaps
   * - setup WNS
     - -457.4 ps
     - -457.2 ps
     - -340.8 ps
   * - setup TNS
     - -388.7 ns
     - -332.9 ns
     - -155.0 ns
   * - failing endpoints
     - 4,174
     - 3,987
     - 3,015
   * - slew misses
     - 1,322
     - 60
     - 59

The swaps were chosen by score (the slack missed, summed over the failing endpoints whose worst path holds the
cell) from 7,873 LVT cells on failing paths. SLVT rose to 20.09% of 131,367 standard cells. The setup session
changed 3,067 instances (501 added, 2,566 re-mastered), so the slew repair and the swaps alone use three
quarters of the 4,000-instance budget, and the fast-corner hold repair (1,906 cells in the stage) would take it
over. The round's hold session was stopped unfinished when the time ran out, and its route was not started.

What failed or went unchecked
-----------------------------

- Detailed routing of the changed nets does not fit the 14 GB cap: the router loads the whole block and works
  on the base's 90,208 violations as well. The DRT-1231 stop is the one that the ECO notes describe (a pin without
  access point on a net that was not touched).
- No figure after the repair is extracted; the estimates above leave out the wires of every changed net.
- ``make eco-count-broken`` passes: the count refuses a database with 4,001 cells moved ("FAIL 4001 changed
  instances") and a database that does not exist. The count has not been run on a finished ECO database.
- Sign-off's frozen check (``--only frozen`` with the ECO configuration) passes all six items on the stage's
  database after hold repair (2,502 added and 1,580 resized cells, nets not routed again), which shows that
  those edits keep the logic, clock tree, ports, pins and outline. It was not run on round 1's database. equiv
  was not run.
- Hold at the slow corner (-49.6 ps, scan inputs) is not repaired by the stage.
