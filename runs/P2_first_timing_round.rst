P2: first round of RTL timing fixes
===================================

``make place`` on commit 40d0aaf, from synthesis, on six threads: 31 minutes in all. The RTL has the tracker's
early lookup decode, the per-unit reset copies and the local ready flops (ef27271). The flow has the four-level
scan-enable tree.

.. code-block:: text

   instances 114303, of which taps 7280, cells and macros 107023
   standard cell area 17421.5 um2, core 65960.4 um2
   setup at slow: worst slack -91.1 ps, total negative slack -137673.9 ps
   worst slack min -12.4   (fast corner, ideal clocks)

.. code-block:: text

   u_egress -> u_egress                              -91.1         41
   u_tracker -> u_tracker                            -75.5        343
   scan_en -> u_egress                               -37.0       5586
   scan_en -> u_tracker                              -36.8        383
   scan_en -> u_reverse                              -31.4       1016

Against P1, TNS fell from -934 to -138 ns. The scan-enable tree gained about 58 ps (-95.6 to -37.0 ps on the
egress flops), and the reset and ready paths no longer fail. The tracker and egress fixes of 88756c6 and 6a5653b
were not in this run; P3 measures them.
