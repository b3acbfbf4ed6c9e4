P1: placement of the gated netlist
==================================

The first placement of the clock-gated netlist at MERGE_UNITS = 1 with the 96-entry egress (commit 16b5003), run
with place.tcl as of 3ba34f9 except that the scan-enable tree went in by odb instead of insert_buffer, which
updates the timer once for each buffer. P0 took 72 minutes for the stage; this run took 25 minutes on six threads
and 2.1 GB, on a netlist a third smaller.

.. code-block:: text

   instances 113388, of which taps 7280, cells and macros 106108
   standard cell area 17215.8 um2, core 65960.4 um2
   setup at slow: worst slack -144.0 ps, total negative slack -934113.2 ps
   worst slack min -12.2   (fast corner, ideal clocks)
   scan chains: 16, 1,548 to 1,549 flops

.. code-block:: text

   u_tracker -> u_tracker                           -144.0        628
   u_egress -> u_egress                             -115.1         36
   scan_en -> u_egress                               -95.6       9865
   scan_en -> u_tracker                              -94.1        379
   scan_en -> u_reverse                              -93.7       1004
   scan_en -> u_checksum                             -77.1       1287
   scan_en -> u_merge                                -67.8       3771
   u_clock_reset -> rev_in_ready                     -37.3          1
   u_clock_reset -> desc_ready                       -27.4          1
   u_ingress -> u_merge                              -16.3         14

Diagnosis and fixes:

- Tracker: bank read (240 ps), the adjust logic, then the write data of all eight banks through two BUFx24 and
  108 ps of wire across the bank row, into the macros' 50 ps setup. Commit 88756c6 ends the loop at the forwarded
  record and writes the bank one edge later.
- Egress: one take-pointer bit selects between the two beats of a buffer row for all 512 bits and spent 455 ps in
  its buffer tree. Commit 6a5653b holds it in 16 copies, one per word.
- scan_en: the tree had six levels of 24 and 6 loads with a 77 ps slew at the leaves, and about 390 ps from the pin
  to the SE pins. place.tcl (40d0aaf) builds four levels of 16 and 10 instead.
- Core reset to the ready outputs and u_ingress to u_merge: commit ef27271 copies the last reset flop per unit and
  gives each ready a local flop; the merge compares every candidate offset before the site count selects.
