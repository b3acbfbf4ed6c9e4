E1: repair after global routing
===============================

The route stage had no repair after global routing, and on R4 the slow corner's setup (-817.7 ps) and the 1,751 slew
misses came from egress nets that the global router took around congested spots. ``flow/route.tcl`` now has a
repair step behind ``GRT_REPAIR``: ``repair_design``, incremental global route, ``repair_timing -setup`` and another
incremental global route, all with the global route's parasitics, as the stock flow does. Two scratch runs took R5's
repaired tree (cts.odb, no balance, no hold stage) through that stage on three threads each, side by side with R5's
own global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustment
     - Result
   * - E1a
     - 0.15 on M2 to M7
     - global route as R5's (24 overflows after 50 extra passes, setup -2,603.0 ps, TNS -779.2 ns, slews up to
       5.92 ns on AO21 inputs in the egress patch logic); ``repair_design`` had printed nothing after 47 minutes and
       was stopped
   * - E1b
     - 0.5 on M2, 0.3 on M3, 0.15 on M4 to M7
     - global route had not ended after 2 h 37 min and was stopped

A stack trace of E1a's ``repair_design`` showed where the time goes: every repeater that it inserts asks the global
router to route the changed nets again (``GlobalRouter::updateDirtyRoutes`` from ``resizeToTargetSlew``), and each
of those calls runs FastRoute's overflow count over the congested die::

    #1  grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
    #2  grt::FastRouteCore::run()
    #3  grt::GlobalRouter::findRouting(...)
    #4  grt::GlobalRouter::updateDirtyRoutes(bool)
    #5  est::EstimateParasitics::ensureWireParasitic(...)
    #6  rsz::Resizer::resizeToTargetSlew(...)
    #7  rsz::RepairDesign::makeRepeater(...)

Repair after global routing therefore only pays on a route without overflow, and the slews that it would repair are
themselves the detours around the overflow. The step stays in the flow, off by default (``GRT_REPAIR = 0``), until
a global route without overflow has been through it. The heavier M2 and M3 adjustment of E1b did not converge within
the session, so it says nothing yet about detailed-route time.
