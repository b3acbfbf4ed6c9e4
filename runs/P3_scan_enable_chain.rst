P3: tracker and egress met, scan enable on a chain
==================================================

``.ci/run`` on a clean clone of commit 5c2b928, with an empty HOME. It carries the tracker write-behind (88756c6)
and the egress pair-select copies (6a5653b). The bench and mutant checks, check_floorplan, its refusal of the
rotated copy and ``signoff run --early`` all passed.

.. code-block:: text

   instances 114209, of which taps 7280, cells and macros 106929
   standard cell area 17370.5 um2, core 65960.4 um2
   setup at slow: worst slack -226.0 ps, total negative slack -2164819.7 ps
   scan chains: 16, 1,562 to 1,563 flops

Every failing unit pair starts at scan_en; the tracker and egress paths of P2 (-75.5 and -91.1 ps) no longer fail.

.. code-block:: text

   scan_en -> u_axil                                -226.0        634
   scan_en -> u_desc_queue                          -225.4       3514
   scan_en -> u_tracker                             -172.8        473
   scan_en -> u_egress                              -166.6       9977

The worst path runs from the scan_en pin through twenty BUFx24 and BUFx16f slew buffers (load_slew*, wire*) with
fanouts of 2 to 12, which repair had strung before the tree was built. The tree itself collected 20,452 loads, where
P2 had 25,465: place.tcl took the net below the first load of the port's net as the tree's root, and this time
that load was one of several repair buffers, so about 5,000 scan inputs kept the chain.

Fix (f113eea): the tree hangs from the port's own net after every buffer on it is taken out, and the stage stops if
any scan flop's SE is then not on that net.

Synthesis in this run (S4), from flow/report_units.tcl:

.. code-block:: text

   unit                cells    flops     slvt     area_um2
   u_axil               2629      627      322        354.8
   u_checksum           5434     1285     1411        796.3
   u_clock_reset          56       18        9          8.2
   u_counters           2036      408      373        282.4
   u_desc_queue         9891     4631      169       1626.1
   u_egress            29447     9676     4072      16021.5
   u_ingress            6570     2467      421       1033.3
   u_merge             39156     3954    19612       4840.5
   u_reverse            4029     1010      472        571.1
   u_strings            1513      455      325       3348.8
   u_tracker            4095      470      999       2757.2
   total              104877    25001    28185      31641.8
   SLVT share 26.9% of cells

The area column includes the macros (16,531 um2 in all).
