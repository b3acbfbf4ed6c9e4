R21: the batch routed in detail and signed off on the route alone
=================================================================

The batch of the two-flop strobe hold (record R20) had been laid out to global route only, short of the entry
figures for a detailed route (no overflow, setup near met at global route, no fast hold miss). R21 routes it in
detail anyway, so that the batch has a routed database and a whole sign-off record, and states every miss.

The machine was new and no build folder was kept, so R21 runs the whole flow of 5adce27 from synthesis in the
project's folder (build/ a link to a folder of its own), with ``make signoff HANDOFF_FROM=route SIGNOFF_CORES=12``
from 08:13 UTC: every stage as committed, on the pinned thread counts of the Makefile, and the hand-off database
final.odb, the detailed route without the post-route repair. An earlier start of the same run on another machine
was cut off by that machine's shutdown during its sign-off; none of its results were kept, and the figures below are
all from this run. The RTL is that of 4a30fd4 (R20b), unchanged since.

Stages
------

Figures are at the slow corner with the flow's estimate unless noted. Every figure from placement to global route
equals R20b's, as the flow repeats exactly at fixed thread counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - R21
   * - synthesis to placement
     - 08:13 to 08:43 UTC; setup after placement -50.8 ps, TNS -0.46 ns; 129,483 cells legalized
   * - tree, balance step, tree's repair
     - 08:43 to 09:33; repair_timing's start -247.8 ps at u_egress/u_buffer0/u_macro/ce_in (1,076 endpoints);
       after it -228.8 ps as in R20b; no supply pin unconnected
   * - hold (scan inputs, guard, hold)
     - 09:33 to 09:40; 7,239 scan input delay cells, 16,144 hold cells (none in the tracker loop), 17 fast misses
       left (worst -41.3 ps at u_reverse/skid_flow[0])
   * - route stage, five congestion iterations, repair at global route
     - 09:40 to 10:14; 467 overflows (M2 67, M3 68, M4 88, M5 34, M6 188, M7 22), 2,716,576 um, 8 min 2 s of
       global routing; setup -422.9 ps, TNS -163.9 ns, hold (slow) -189.7 ps; repair_design: 783 buffers in 529
       nets, 284 cells resized, 195 slew misses left (worst at u_egress/u_buffer3/wire21531/A)
   * - detailed route, one pass on 12 threads
     - 10:14 to 10:58; pin access 10 min 12 s, the pass 32 min; 159,729 violations (end-of-line keep-outs on M2
       30,894, M4 15,582, M3 12,918; shorts M2 14,862, M3 9,894, M4 7,323), 2,421,777 um of wire, peak 30.8 GB; no
       antenna violation; 178,322 fill cells; no supply pin unconnected
   * - GDS and picture
     - 10:59 to 11:00 (doc/routed_r21.png)

Whole sign-off of the route alone
---------------------------------

``make signoff HANDOFF_FROM=route`` ran the whole ``signoff run -j 12 --record`` (signoff 1.6d) on handoff.odb,
a copy of final.odb, from 11:00 to 12:40 UTC (6,023 s in the routing check, the longest), with the pending rows
of R9, and wrote runs/signoff.csv. The extraction run of ``make postroute`` (4 cores) ran beside it. Its verdict
line::

    SIGNOFF FAIL omolon_tpr (not signed off): 20 passed; failed: gatesim, slack; open: routing, ir, drc, lvs,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

gatesim and slack failed on pending rows under which nothing fails any more ("remove the row"): the gate-level
tests of the final netlist now pass at all four seeds (the seed3 failure of R9 is gone with the RTL of run A1),
the output budget of rev_in_ready is met (run A2), and the removal path from axil_aresetn meets. Those three rows
are removed; the other rows now carry R21's figures. lock passed against the locked limits.

.. list-table::
   :header-rows: 1

   * - Group
     - R21 (route alone)
     - R9
   * - setup, extracted
     - -391.0 ps slow, 1,378 of 67,305 endpoints, TNS -61.0 ns, from u_egress/take_select_reg[82] to
       patch_offset_reg[14]; -15.6 ps typical (2 endpoints); fast met (+64.4 ps)
     - -425.4 ps, 3,767 of 52,886, TNS -264.9 ns; -142.2 ps typical
   * - hold, extracted
     - -101.8 ps slow (832 endpoints), -72.5 ps typical (976), -66.6 ps fast (1,966)
     - -49.6 ps slow (541), -35.3 ps fast (902)
   * - slew
     - 761 pins at the slow corner, worst 0.674 ns against 0.32
     - 1,322, worst 0.515 ns
   * - clocks
     - port skew 105.8 ps at the slow corner (287 of 2,140 registers over 45.45 ps); 248 of 32,097 clock pins over
       60 ps at the typical corner, worst 89.2 ps; clk_core mean arrival 625.2 ps slow, skew 253.6 ps
     - 59.1 ps (149); 758 over 60 ps, worst 114.1 ps
   * - gatesim
     - pass (24 of 25 items; the 25th is the row to remove)
     - seed3 failed
   * - power, ir
     - 177.34 mW on the workload; static drop 3.52% VDD, 3.40% VSS, against 3%
     - 167.59 mW; 4.09%, 3.68%
   * - routing
     - 133,270 router rule markers, 30,703 shorts, no open net
     - 13,467 shorts
   * - drc
     - 7,824 markers over 22 rules on the 139 of 693 windows drawn (253,353 more in 19 rules that stock blocks break
       too, not judged)
     - 3,275 over 19
   * - lvs
     - 4,438 shorts (VDD to VSS among them), no open
     - 3,931 shorts
   * - size, design, structure, bench, placement, coverage, equiv, grid, mutants, crossings, power, rtl, macros,
       parasitics, corners, exceptions, constrained, sdc, goals, lock
     - pass; bench 15 of 15, 563.26 Gb/s, mixed segments 0.958 beats a cycle; mutants 90% and 100% (survivors 0,
       16 and 28 as listed); lines and branches 100%; 116,320 synthesized cells; 146,583 placed; cell area
       25,276.0 um2, 63.7% of the core
     -

The route has as many shorts as it has because the detailed route started from a global route with 467
overflows and stopped after one pass, as the base's flow does (``DROUTE_END_ITER = 0``). The pass took 32 minutes
here, so more passes now fit in a run; they are not tried in this batch.

Own checks after the sign-off
-----------------------------

``make signoff`` then ran the own checks on handoff.odb with sign-off's parasitics (reports in
build/flow/reports/own/); it ended at 13:20 UTC with status 1, as the sign-off fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R21
   * - scan-shift
     - pass: 32,093 scan flops on 16 chains of 2,005 to 2,006, all shifted 256 bits each over 2,262 edges
   * - xprop, reverse-latency
     - pass: 18 control outputs known in all 1,003 sampled cycles, in both runs; worst reverse latency 5 cycles,
       limit 6
   * - slvt-share, pin-order
     - pass: 13.76% of 146,583 standard cells; 1,450 north pins, in the order of doc/north_pin_order.txt
   * - endpoints-877, with sign-off's SPEF
     - 2,077 endpoints fail at 877 ps, WNS -423.0 ps, TNS -110.6 ns; at 909 ps 1,402, WNS -391.0 ps, which agrees
       with sign-off's -391.0 ps (1,378 endpoints in sign-off's count)
   * - clock-figures, with sign-off's SPEF
     - clk_core registers at the slow corner: insertion 568.1 to 835.1 ps (mean 667.7, spread 267.1 ps); fast 379.4
       to 567.0 ps (187.6 ps); clk_axil 638.6 to 663.5 ps slow; SRAM clock pins 375.0 to 736.9 ps slow; cells and
       macros over the core 63.4%

Post-route repair (not signed off)
----------------------------------

``make postroute SIGNOFF_CORES=4`` ran beside the sign-off from 11:13 UTC. Its extraction run of final.odb passed
(parasitics 3 of 3) in 1,364 s, but the stage then stopped: the extraction rule's target read
/routed/parasitics/SS.spef, as SIGNOFF_OUT was defined further down the Makefile than the rule, which make expands
as it reads. 11b51ee defines it ahead of the rules, and the stage then ran on from the parasitics already written.
Its figures are the flow's, with sign-off's parasitics on unchanged nets and none on changed ones:

.. list-table::
   :header-rows: 1

   * - Session
     - R21
   * - setup, slow corner
     - start -391.0 ps, 1,378 endpoints, 761 slew misses; repair_design left 36 slew misses (311 buffers in 242
       nets); repair_timing: -186.7 ps, 44 endpoints, TNS -2.0 ns (2,547 cells resized, 18 cloned, 3 buffers);
       332 cells added in all, 11:50 to 11:59
   * - hold, fast corner
     - start -66.6 ps, 2,042 endpoints; 3,378 hold buffers; -10.5 ps and 4 endpoints left; 76 slew misses at the
       fast corner; 11:59 to 12:04
   * - route (incremental global route of 22,978 changed nets, 19,449 old wires destroyed; detailed route)
     - the router stopped 5 minutes into its pass with DRT-1231 (no access point) on four pins. The stage destroyed
       the wire of the first listed pin only and started again, and each later start, 22 minutes apiece, stopped
       again on the pins left; after three starts the run was stopped at 13:27

ff29263 makes the stage destroy the wire of every pin that the router lists. Its route session alone was run on
R21's hold database (postroute_hold.odb, copied to a scratch folder, eight threads) from 13:28 UTC: the first start
stopped on the same four pins, whose four nets lost their wires; the second start (pin access 13 to 17 minutes
each) stopped again on one new pin, u_egress/entries[28].offset[11]/D (net u_egress/write_offset_reg[11]), at
14:12, and the run was stopped there. So the stage does not reach a routed database in a few starts on this
block; destroying every wire and keeping the guides was not tried. No postroute.odb of R21 exists, and the
hand-off and sign-off of R21 are of final.odb.
