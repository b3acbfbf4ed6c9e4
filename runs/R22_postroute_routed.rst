R22: the post-route repair routed, and the whole sign-off of its database
=========================================================================

Until R22 the post-route repair (``make postroute``) had never written postroute.odb on this block, so ``make
signoff``, which hands off postroute.odb, stopped in the repair's route session with no sign-off: on this machine
with DRT-1231 (pins without access point, record R21), and on other machines with DRT-0206 (checkConnectivity
breaks, on nets such as ``u_merge/unit\[0\].u_unit/string_next\[5\]``, ``u_reverse/old_ack_sum\[13\]`` and
``u_reverse/read_header\[78\]``). R22 finds the cause, changes the route session, and runs ``make signoff`` as
committed, with ``SIGNOFF_CORES=12``, to its end. The same batch puts the scan shift simulation into CI.

The machine was new again (empty /var/cache), so the whole flow ran from synthesis in the project's folder, from
13:56 UTC: the Makefile's stages as committed at 2836419, whose base stages (synthesis to detailed route) are
those of R21. Every figure from placement to the detailed route equals R21's (setup -50.8 ps placed, -422.9 ps at
global route, 467 overflows, 2,716,576 um of global route, 16,144 hold cells, 17 fast misses after hold, 0
antenna violations), as the flow repeats exactly at fixed thread counts. This machine took 2 h 11 min from
synthesis to final.odb (R21: 2 h 45 min): pin access 5 min 35 s and the one router pass 19 min 17 s on 12 threads,
peak 30.7 GB.

Scan shift in CI
----------------

Before R22 no CI check drove scan_en to 1: the bench and its mutants run with scan_en and scan_mode at 0, and
the scan shift simulation ran only after the whole sign-off. A copy of e6e9ff4 without the line
``assign test_enable = scan_en;`` in tpr_clock_reset (the register clock gates' test enable left undriven) was
taken through CI's flow in a scratch folder (``make NUM_CORES=4 build/flow/gplaced.odb``, 13:58 to 14:09 UTC).
Yosys warned ``Wire tpr_clock_reset.\test_enable is used but has no driver`` and went on; the gates' SE pins in
the netlist land on unrelated nets. The chain trace of that netlist passes (16 chains of 2,005 to 2,006 flops, as
the gates are not on the chains), and the shift simulation (``verify/scan_shift.sh build/flow/gplaced.odb``,
6 minutes) fails::

    scan-shift: chain 15 of 2006 flops, 256 of 256 bits wrong from edge 2006
    FAIL scan-shift: 16 of 16 chains shifted wrongly

2836419 adds ``make scan-shift-stage`` (the shift on the netlist of CI's globally placed database) and its twin
``scan-shift-stage-broken`` (the same netlist with one link cut, which it must refuse) to CI's flow checks. On a
clean clone of 2836419, ``.ci/run`` with an empty HOME passed in 1,386 s (23 min 6 s), beside this run's placement
and tree: the shift passed on 16 chains of 2,005 to 2,006 flops, 256 bits each over 2,262 edges, and the twin
refused its netlist (1 of 16 chains shifted wrongly).

The route session of the post-route repair
-----------------------------------------

Extraction of final.odb (``signoff run --only parasitics``, 12 cores) ran from 16:07 to 16:23, the setup session
from 16:23 to 16:28 and the hold session to 16:32, with R21's figures: setup -391.0 to -186.7 ps (44 endpoints,
332 cells added, 2,547 resized), fast hold -66.6 to -10.5 ps with 3,378 hold buffers. The route session was then
started three times.

.. list-table::
   :header-rows: 1

   * - Start
     - Route session
     - Outcome
   * - 16:32, 556723c
     - incremental global route of the listed changed nets, then every signal and clock wire destroyed and the
       whole block routed in detail from the guides
     - stopped by its own check before the router: 3,936 nets of two or more pins had no guides after the
       incremental route, the same number as in the hold database before it
   * - between 16:33 and 16:52, 94d5a6a
     - the base's global route (flow/route.tcl's settings, five congestion iterations) in place of the
       incremental one, wires destroyed after it
     - the global router routed 52,497 um, against 2,716,576 um in the base: only the nets that had neither wire
       nor guides; stopped by hand in pin access
   * - 16:52, 10a78cd
     - every signal and clock wire and guide removed first, then the base's global route, then the detailed route
       of the whole block in one pass
     - 2,735,575 um, 478 overflows (M6 229, M4 82, M2 61, M3 59); 149,295 wires destroyed, every net of two or
       more pins with guides; detailed route 1,448 s, 164,177 violations after its one pass (R21's base: 159,729),
       2,422,557 um, peak 36.2 GB; 178,125 fill cells; postroute.odb at 17:23

Why the first two failed, and what the old session did. The repair sessions write the nets whose pins changed to
postroute_setup_changes.txt and postroute_hold_changes.txt, one ``net NAME`` line each, with the database's names,
whose brackets carry backslashes. The route session read each line with ``lindex``, which takes the backslashes as
Tcl escapes, so ``findNet`` found no net for any name with brackets: 4,795 of the 27,773 listed nets (1,048 of
14,796 in the setup list, 3,832 of 13,860 in the hold list) were dropped, and the other 22,978 were routed again.
A dropped net kept its old wire though a hold buffer or a resized cell had moved its pins, or, if new, had no
wire and no guides. This was not reproduced on this machine (its router stopped earlier, with DRT-1231), but the
three nets that the DRT-0206 output names all have brackets in their names. The incremental global route, in a
session that had not routed globally before, gave none of the nets without guides any, and the full global route
treats a net with a wire or guides as routed. 10a78cd therefore removes wires and guides before the global route,
and reads no change list in the route session: the lists remain a record of the sessions, and
eco/count_changes.tcl counts changes from the databases themselves.

Whole sign-off of postroute.odb
-------------------------------

``make signoff SIGNOFF_CORES=12`` then wrote handoff.odb (a copy of postroute.odb), its GDS and picture
(doc/routed_r22.png) and ran the whole ``signoff run -j 12 --record`` (signoff 1.6d) from 17:24 to 18:24 UTC
(3,575 s in the routing check, the longest), with R21's pending rows, and wrote runs/signoff.csv. Its verdict
line::

    SIGNOFF FAIL omolon_tpr (not signed off): 21 passed; failed: electrical; open: routing, ir, drc, lvs,
    slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

electrical failed on one pin over its capacitance limit, which no pending row covered: a hold buffer of the hold
session, u_egress/u_buffer2/hold40888/Y, drives 24.94 fF against 23.04 at every corner on the new route. It now
has a row of its own; the other rows carry R22's figures. With that row, ``signoff run --only electrical`` on the
same handoff.odb (3 cores, 19:00 to 19:20 UTC, its own output folder) reads ``open: electrical``: all 12 failing
items fall under the slew and capacitance rows.

.. list-table::
   :header-rows: 1

   * - Group
     - R22 (post-route repair)
     - R21 (route alone)
   * - setup, extracted
     - -403.8 ps slow, 556 of 67,305 endpoints, TNS -24.2 ns, from u_tracker/reverse_take_forward to
       u_reverse/patch_header[90]; -16.0 ps typical (2 endpoints, fwd_out_tready to the enable of egress buffer 0);
       fast met
     - -391.0 ps, 1,378 endpoints, TNS -61.0 ns; -15.6 ps typical
   * - hold, extracted
     - -94.4 ps slow (93 endpoints, worst from the read data of a tracker SRAM, whose view is typical only),
       -26.9 ps typical (65), -38.2 ps fast (194)
     - -101.8 ps slow (832), -72.5 ps typical (976), -66.6 ps fast (1,966)
   * - slew, capacitance
     - 192 pins over the slew limit at the slow corner (95 typical, 107 fast), worst 0.503 ns against 0.32; one
       pin over its capacitance limit
     - 761, worst 0.674 ns; capacitance met
   * - clocks
     - port skew 115.8 ps at the slow corner (297 of 2,140 port registers over 45.45 ps; 15 typical, 11 fast);
       216 of 32,097 clock pins over 60 ps at the typical corner, worst 91.8 ps
     - 105.8 ps (287); 248 pins, worst 89.2 ps
   * - power, ir
     - 178.50 mW on the workload; static drop 3.55% VDD, 3.43% VSS, against 3%
     - 177.34 mW; 3.52%, 3.40%
   * - routing
     - 135,149 router rule markers (28,692 end-of-line keep-outs on M2), 31,312 shorts, no open net of 153,397
     - 133,270 markers, 30,703 shorts
   * - drc
     - 7,939 markers over 22 rules on the 139 of 693 windows drawn (M4 spacing 3,786, M4 bends 1,888, M5 spacing
       702, V4 spacing 608; 251,271 more in 19 rules that stock blocks break too, not judged)
     - 7,824 over 22
   * - lvs
     - 4,528 shorts (VDD to VSS among them), no open
     - 4,438 shorts
   * - size, design, structure, bench, placement, coverage, equiv, grid, mutants, gatesim, crossings, power, rtl,
       macros, parasitics, corners, exceptions, constrained, sdc, goals, lock
     - pass; bench 15 of 15, 563.26 Gb/s, mixed segments 0.958 beats a cycle; mutants 90% and 100%; lines and
       branches 100%; gate-level tests 24 of 24; 116,320 synthesized cells; cell area 25,692.9 um2
     - the same groups pass (gatesim failed there only on a pending row to remove); cell area 25,276.0 um2

The repair took 822 endpoints off the setup count and 739 off the slow hold count, but not the worst paths: the
setup session's -186.7 ps and the hold session's -10.5 ps were read with the base route's parasitics and none on
the nets that the sessions changed, and the whole block was then routed again from a new global route. Which of
the two accounts for how much of the difference was not measured; an extraction of postroute.odb read by the
sessions' own reports would show it, and was not run.

Own checks after the sign-off
-----------------------------

``make signoff`` then ran the own checks on handoff.odb with sign-off's parasitics (reports in
build/flow/reports/own/); it ended at 18:49 UTC with status 2, as the sign-off fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R22
   * - scan-shift
     - pass: 32,093 scan flops on 16 chains of 2,005 to 2,006, all shifted 256 bits each over 2,262 edges
   * - xprop, reverse-latency
     - pass: 18 control outputs known in all 1,003 sampled cycles, in both runs; worst reverse latency 5 cycles,
       limit 6
   * - slvt-share, pin-order
     - pass: 15.12% of 150,519 standard cells; 1,450 north pins, in the order of doc/north_pin_order.txt
   * - endpoints-877, with sign-off's SPEF
     - 1,380 endpoints fail at 877 ps, WNS -435.7 ps, TNS -52.1 ns; at 909 ps 596, WNS -403.7 ps, which agrees
       with sign-off's -403.8 ps (556 endpoints in sign-off's count)
   * - clock-figures, with sign-off's SPEF
     - clk_core registers at the slow corner: insertion 554.5 to 834.8 ps (mean 664.7, spread 280.4 ps); fast
       378.0 to 568.1 ps (190.1 ps); clk_axil 628.5 to 654.2 ps slow; SRAM clock pins 377.7 to 745.6 ps slow;
       cells and macros over the core 64.0%
