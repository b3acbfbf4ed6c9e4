H1: hold repair after the tree
==============================

C2 left hold to a later stage, since ``repair_timing -hold`` on the tree's database had printed no progress after
an hour. H1 is a set of scratch runs on C2's repaired tree (cts.odb) that led to the hold stage of the flow
(``flow/hold_scan.tcl``, ``flow/hold_guard.tcl``, ``flow/hold.tcl``, run with ``HOLD_REPAIR=1``). All figures are
the placement estimate. None of these databases was routed: the routed base of run R3 has no hold repair.

What fails
----------

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold slack
     - Failing endpoints
   * - both corners loaded (as in C2)
     - -233.8 ps
     - 14,528
   * - the fast corner alone
     - -172.5 ps
     - 14,046

With both corners in one session, the registers behind the divider's gate read a fast-corner clock arrival of
594 ps against 443 ps with the fast corner alone: the divided clock takes the slow corner's latency up to its gate.
The mean arrival that the SDC's port budgets start from is then the slow corner's at the fast one too. Sign-off
times one corner at a time, so hold is judged here with the fast corner alone.

Of the 14,046 failing endpoints, 10,766 are scan inputs. The chains were stitched by placement before the tree, so
a flop's predecessor in its chain often sits on another leaf, and a QN-to-SI hop, which has no logic, misses hold by
up to the difference of the two leaves. The gated branches of the reverse path and of egress arrive 65 to 155 ps
after the mean of the core clock's registers at the slow corner (run C2), which gives the largest misses.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``repair_timing -hold``, both corners, 1 thread
     - 18,204 endpoints found; after 30 minutes and 4,320 passes, TNS -395.0 to -151.5 ns, and the worst slack
       stayed at -165.5 ps on an AXI4-Lite register's scan input, which the fast corner alone does not fail.
       Stopped.
   * - ``repair_timing -hold``, fast corner alone, 3 threads
     - 16,136 endpoints found; after 23 minutes, 8,449 buffers and TNS -111.4 ns. Stopped.
   * - gate retap (scratch script): each clock gate whose registers arrive more than 30 ps late moved up its own
       buffer chain
     - 33 gates moved: worst hold slack -233.8 to -293.9 ps, failing endpoints 14,528 to 14,995, worst setup
       -182.6 ps. The first net up the chain overshot by up to 90 ps. Dropped.
   * - delay cells on the scan inputs (scratch script), fast corner alone, then ``repair_timing -hold``
     - 11,955 HB4xp67 on scan inputs in 5 minutes (rounds of 10,766, 728, 277, 125, 48, 11 and 0 scan inputs under
       3 ps), which left 5,034 failing endpoints; repair then put 8,906 more cells in 200 s (139,539 instances) and
       left none at the fast corner. Its closing line reads "Inserted 701 hold buffers": the tool counts its last
       pass only, and every count here is of the database. Read with both corners, setup fell from -34.2 ps (219 endpoints, TNS -2.7 ns) to -432.2 ps (1,463
       endpoints, TNS -130.9 ns): up to five delay cells went on the paths from the rev_out_ready port into the
       late reverse-path registers.
   * - delay cells on the scan inputs, then ``repair_timing -hold`` with both corners, 3 threads (its closing line
       reads "Inserted 1 hold buffers")
     - 21 minutes; 9,742 buffers besides the 11,955 delay cells (140,375 instances), 107 endpoints still failing
       (worst -127.0 ps, on an AXI4-Lite scan input), setup -34.2 ps over 339 endpoints (TNS -4.1 ns).

The delay cells on the scan inputs left setup unchanged (-34.2 ps over 219 endpoints, read with both corners), since
a scan input's path has no logic and most of the shift period to spare.

The hold stage
--------------

The stage was written to keep what worked and guard what broke:

1. ``flow/hold_scan.tcl``, fast corner alone: HB4xp67 delay cells beside each scan input under 3 ps of hold slack,
   in rounds.
2. ``flow/hold_guard.tcl``, slow corner alone: the nets on the worst setup path of every endpoint under 100 ps of
   setup slack.
3. ``flow/hold.tcl``, fast corner alone: ``repair_timing -hold`` with those nets and the tracker loop's nets held,
   then the count of hold cells by unit, which stops the stage if any lies on a tracker loop net.

Run through these three steps on C2's tree (3 threads, about 25 minutes), the stage put 11,955 delay cells on scan inputs
and 8,837 more cells (20,792 in all, none on a tracker loop net) and left 2 endpoints failing at the fast corner. The
guard held 8,595 nets (2,843 endpoints) and the loop 2,797. Read at the slow corner alone, setup then stood at
-435.5 ps over 1,295 endpoints (TNS -107.0 ns): the worst path, into the late registers of the reverse path's output
(``u_reverse/rev_out_header``), had ten delay cells. Its setup slack before the stage was above the guard's 100 ps,
and the fast corner alone, at which repair runs, cannot see what the cells cost at the slow one.

The late gated branches are therefore the cause to fix, in the tree, before hold can be repaired without breaking
setup: their registers need about 165 ps more data delay at the fast corner, which costs some 300 ps at the slow
one. The stage stays in the flow behind ``HOLD_REPAIR=1`` (default 0), and the routed base of run R3 has no hold
repair.
