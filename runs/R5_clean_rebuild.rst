R5: the base rebuilt from a clean checkout
==========================================

The machine that held R4's databases was replaced, and its build folder went with it. We started ``make signoff``
at 19:22 (UTC) in a fresh clone of commit 0311ba9 with an empty build folder, so that the base would be rebuilt
from the frozen RTL (0de8f8e) and the whole sign-off run would follow. The run was stopped by hand at 22:01, a
minute into detailed routing, because the global route that it had to route was much worse than R2's and the
detailed route and sign-off would not have ended within the session.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - 107,278 cells after placement's repair, 17,460.6 um2 (placed)
   * - floorplan, pins, grid, scan swap
     - 3 min
     - as before (core 324.864 x 203.040 um, 48.0% of the core with macros)
   * - placement
     - 29 min
     - setup -99.2 ps at the slow corner (16 egress endpoints; TNS -117.0 ns, nearly all scan_en at the functional
       budget)
   * - clock tree and setup repair
     - 16 min
     - setup -120.7 ps, TNS -1.6 ns; hold -239.8 ps (placement estimate); 152 delay buffers in the tree
   * - global route (adjustment 0.15)
     - 1 h 46 min
     - 24 overflows left after the router's 50 extra passes, 37.74% usage, 2,373,491 um; setup -2,603.0 ps, TNS
       -779.2 ns with the global-route estimate
   * - detailed route
     - stopped
     - stopped one minute in

The global route compared with R2's, which had the same flow and RTL that differed in one register bit:

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R5
   * - extra passes to remove overflow
     - 19, none left
     - 50, 24 left
   * - usage, M2 to M7
     - 28.99%
     - 37.74%
   * - wire length
     - 1,826,765 um
     - 2,373,491 um
   * - worst setup slack, global-route estimate
     - -819.9 ps
     - -2,603.0 ps

The overflow left sits at the top of the channel between the egress buffers u_buffer0 and u_buffer1 (x = 197 to
199 um, y = 85 to 87 um), where both buffers' read and write data leave the channel. The worst slews with the
global-route estimate are 5.9 ns on AO21 inputs in the egress patch logic, on nets that the router took around the
congested region. Placement, at -99.2 ps, was already 71 ps worse than P4's in the same egress logic, so the
placement, which no longer matched P4's once the netlist changed, is where the two runs part.

What follows
------------

- The route stage repairs slew, capacitance and setup with the global route's parasitics (``GRT_REPAIR``, run E1).
- The clock tree is balanced before setup repair, and hold is repaired in the base (run T1).
- The egress channels' mouths need room for the buses that leave them. That is a placement change and was not
  tried in this session.
- No detailed route, GDS or sign-off run was made on R5.
