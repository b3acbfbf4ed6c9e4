P0: first placement
===================

The first run of the placement flow used the S1 netlist (MERGE_UNITS = 2, before clock gating), since the
floorplan, scan and placement scripts were written while synthesis was still being settled. It decided the flow's
structure and showed the paths that the RTL must shorten. Placement took 72 minutes on six threads.

.. code-block:: text

   instances 168794, of which taps 7978, cells and macros 160816
   standard cell area 21198.7 um2, core 74649.6 um2
   setup at slow: worst slack -188.6 ps, total negative slack -1527919.1 ps
   worst slack min -11.1   (fast corner, ideal clocks)

Worst slack by the units that a path starts and ends in:

.. code-block:: text

   u_egress -> u_egress                             -188.6        388
   u_tracker -> u_tracker                           -160.1        515
   scan_en -> u_tracker                             -159.4        376
   scan_en -> u_egress                              -153.0       3481
   u_clock_reset -> u_merge                         -137.5       3788
   u_merge -> u_merge                               -133.7        107
   u_clock_reset -> rev_in_ready                    -128.5          1
   u_merge -> u_ingress                             -109.9          3
   u_clock_reset -> u_reverse                       -105.4        106

Findings and what followed:

- scan_en reaches every scan flop. repair_design strung its loads through about twenty buffers and gave -601 ps
  in the first attempt. place.tcl now builds a buffer tree by location, which brought it to -159 ps; the rest is
  the distance from the south pins to the tracker row.
- The egress output path runs from the metadata read through the header patch to the output register, with long
  wires from the egress macros to the north-east pins.
- The tracker loop spends 240 ps in the bank read and about 17 logic levels after it.
- The synchronous core reset fans out from one flop to 3,788 merge flops and to four ready outputs.
- 33,978 supply pins of repair cells were left unconnected in the first attempt. place.tcl now runs global_connect
  and stops if any supply pin is open.
- A global route of this placement (an experiment, not part of the flow) gave no overflow at 40.8% usage.
- check_floorplan.tcl passed this database and refused a copy with one egress macro turned to R180.
- ``signoff run --early`` on this database passed lock, placement, exceptions, constrained and sdc.
