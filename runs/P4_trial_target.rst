P4: placed slack inside the trial target
========================================

``.ci/run`` on a clean clone of commit f113eea, with an empty HOME and no FLOW_HOME in the environment. The RTL is
that of P3; the scan-enable tree now hangs from the port's own net.

.. code-block:: text

   instances 114327, of which taps 7280, cells and macros 107047
   standard cell area 17350.3 um2, core 65960.4 um2
   setup at slow: worst slack -27.7 ps, total negative slack -3443.1 ps
   worst slack min -12.5   (fast corner, ideal clocks)
   scan enable tree level 0: 25655 loads in 1604 groups
   chain lengths: 1562 1562 1562 1563 1562 1562 1563 1562 1562 1563 1562 1562 1563 1562 1562 1563
   check_floorplan: pass
   check_floorplan refused the rotated macro, as it must

.. code-block:: text

   scan_en -> u_tracker                              -27.7         80
   scan_en -> u_egress                               -24.1        220
   scan_en -> u_reverse                               -7.3        637
   scan_en -> u_desc_queue                            -5.6          2
   scan_en -> u_checksum                             -1.2         17

The worst setup slack is inside the -45 ps that the trial netlist allows at 909 ps. All 956 failing endpoints are
scan inputs reached from scan_en, which the flow's SDC leaves free and times at the functional input budget; the
worst are in the tracker row near the north edge, while scan_en enters on the south edge. Every functional path
meets.

The placed SLVT share, counted by a one-off query of this database, is 22,747 of 107,033 standard cells (21.3%).

Not checked here: hold with a real clock tree (the -12.5 ps is with ideal clocks), routing, and anything that needs
extracted parasitics. The whole CI run took 31 minutes, of which placement was about 25.

Global route
------------

flow/groute.tcl (make groute, outside CI) routed P4's placement globally on M2 to M7 with a 0.3 adjustment on every
layer, on six threads, in 14 minutes. The router needed 19 extra iterations to remove its first overflow and ended
with none.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1200167        484058           40.33%             0 /  0 /  0
   M3             1641908        708196           43.13%             0 /  0 /  0
   M4             1228875        465725           37.90%             0 /  0 /  0
   M5             1350715        433710           32.11%             0 /  0 /  0
   M6             1074934        281948           26.23%             0 /  0 /  0
   M7             1093978        125299           11.45%             0 /  0 /  0
   Total          7590577       2498936           32.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1731391 um

The clock is still ideal here (clk has 3,234 terminals before the tree), so the routed clock and hold buffers will add
demand.
