R18: egress logic in wide pair channels
=======================================

R17b (record R17) left 1,972 of its 2,163 global-route overflows over egress buffer 0: the 50% band reached 111.5 um
west of the egress row, and nets from the egress cells there crossed buffer 0 on M6 to the pins in the 12 um channel
between buffers 0 and 1. R18 tries the other arrangement that the specification's Floorplan section named: no egress
cell west of the row, and each pair's channel wide enough to hold the egress logic of its pins, so that the pin nets
end inside the channel instead of leaving through its mouth.

Change (3b2da86)
----------------

- flow/floorplan.tcl sizes the two pair channels from the synthesized egress cells' area A at a set fill f of the
  guide's free area: guide width W = (A / f + B) / H, with H the height from the south edge to the tracker banks'
  halo (147.0 um) and B the area of the four macros and their halos in it, and channel C = (W - 2 - 4 x 33.25 - 4 -
  0.432) / 2. Scan insertion raises the egress area by 12.5% (R17: 7,410.1 to 8,334.0 um2), so f = 0.44 is 50% at
  placement. The egress channels lose their soft blockage.
- flow/place.tcl fences the egress cells into the rectangle from buffer 0's west halo to the east edge and from the
  south edge to the tracker banks' halo: the band above the row and both channels.

Each run is a clone with its own build folder, from R17's synthesis (stages reused by content), placement on six
threads. Figures at the slow corner with the placement estimate.

Runs
----

R18, fill 0.44 (channels 31.104 um, buffers at x 127.0, 191.4, 229.0 and 293.3 um)::

    egress cells 7410.1 um2 at 44% of a guide 201.68 um wide: channels 31.104 um
    egress guide 125.01 2.16 327.02 149.20 um: 39463 cells, 8334.0 um2 in 29704.4 um2
    [INFO GPL-0015] Region area:                 29704.433 um^2
    [INFO GPL-0017] Fixed instances area:         1077.754 um^2
    [INFO GPL-0019] Utilization:                    34.963 %
    [INFO RSZ-0034] Found 3147 slew violations.          (repair_design after global placement)
    repair_timing: WNS -1241.998 ps (1,720 endpoints) at the start, -587.707 ps (1,466) at the end
    [INFO DPL-0034] Detailed placement failed on the following 75 instances:
    [ERROR DPL-0036] Detailed placement failed.

R18b, fill 0.55 (channels 19.440 um, guide from x = 148.34 um)::

    [INFO GPL-0019] Utilization:                    39.723 %
    repair_timing: WNS -139.189 ps (202 endpoints) at the start, -31.068 ps (55) at the end
    [INFO DPL-0034] Detailed placement failed on the following 1095 instances:
    [ERROR DPL-0036] Detailed placement failed.

The placer counts the region's bounding box as free area and does not count the macros in it (region area
29,704.4 um2 with 1,077.8 um2 of fixed cells, the tap cells). A probe of R18's global placement alone (the CI stop,
without the timing-driven passes, its DEF written before legalization and drawn by flow/layout_image.py) shows the
egress cells spread over buffers 0, 1 and 2. R18b's good figures come from the same fault: its cells sat on the
macros, close together, and over 1,000 of them found no legal site.

R18c adds a placement blockage over each egress macro and its halo for global placement only (a region with one box
per piece is taken by its bounding box, as a probe with three boxes showed: region area unchanged at 29,704.4 um2).
The placer then counts the macros::

    [INFO GPL-0017] Fixed instances area:        13798.293 um^2
    [INFO GPL-0019] Utilization:                    62.924 %
    [INFO GPL-1003] Available Free Area         15906.1393

and the egress cells fill the band and both channels and stay off the macros (doc/placed_r18c.png, drawn from R18c's
placed.def by flow/layout_image.py).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 (50% band west of the row, 12 um channels)
     - R18c (no egress cell west of the row, 31.104 um channels)
   * - setup after placement
     - -255.8 ps, TNS -38.1 ns, 4 failing groups
     - -616.6 ps, TNS -347.2 ns: u_egress to u_egress -616.6 ps (1,282 endpoints), u_tracker to u_tracker
       -455.9 ps (88), u_egress to fwd_out_tdata -354.1 ps (141), u_tracker to u_reverse -282.3 ps (33), fwd_out_tready
       to u_egress -212.3 ps (183), u_merge to u_merge -209.6 ps (168), u_clock_reset to u_strings -192.8 ps (25)
   * - worst setup at the start of repair_timing
     - -596.3 ps, 625 endpoints
     - -1,237.3 ps, 1,976 endpoints
   * - repair_design after global placement
     - 1,056 slew misses, 3,842 buffers
     - 2,815 slew misses, 5,749 buffers (last pass)
   * - standard cell area, instances
     - 21,210.3 um2, 128,992
     - 22,587.3 um2, 132,857
   * - global route of the placed design, five iterations, clocks on M2 to M7 (probe)
     - 77 overflows (M2 14, M3 10, M4 24, M5 3, M6 24, M7 2), 72 of them over and beside buffer 0; 6 min 17 s on six
       threads (probe of R17's placed.odb, run for this comparison); 2,163 after the tree and hold (R17b)
     - 11,945 overflows (M2 1,494, M3 95, M4 4,588, M5 89, M6 5,623, M7 56), 3,227,163 um, 13 min 18 s on six
       threads

The worst path is the one of R17: from ``u_egress/take_select_reg[68]`` through chains of wire buffers (462.6 ps
from the flop's output to the first gate, and 389.0 ps more after the select) to ``patch_length_reg[6]``, now stretched across the
band and down the channels. The guide takes 29,704 um2 of the core (R17: 16,668 um2 of band only), so the rest of the
design has less room: the tracker logic is pressed into the strip north of its banks and the merge and descriptor
queue fill the west half (doc/placed_r18c.png), and the tracker loop fails by -455.9 ps against -15.1 ps in R17.

Where R18c's overflows lie, in 40 x 30 um tiles (the congestion report's gcells summed)::

     y \ x   0     40     80    120    160    200    240    280    320
     180      0      0      0      0     15      0      0      1      0
     150      0      0      0      0    183      4      0      7      0
     120      0      0      0    234     71      2      0      0      0
      90      0      0      2   1335    142     67      4      0      0
      60      0      0      0   3020    241    740    496      0      0
      30      4      0      0   2440    160    483    322      0      0
       0      0      0      0   1903      8      6     55      0      0

Nine tenths of them lie between x = 120 and 200 um, over buffer 0 (x 127.0 to 160.3 um) and along the guide's west
edge: with its pins facing east, buffer 0 stands between the checksum and merge cells west of it and the egress
cells of the first channel, and the nets between them cross it on M6, the fault of R17b moved one macro west.

A global route probe of R18's placement without the timing-driven passes (no repair buffers) gave 161 overflows
(M4 50, M6 111), on ``pair_read_data[0]`` nets crossing buffers 1 and 2 near the south edge.

Decision
--------

The same probe on R17's placed design shows what R17b's 2,163 overflows come from: before the tree and the hold cells
the 50% band west of the row routes with 77 overflows, so the crossing of buffer 0 fills only once the 3,327 leaf
buffers, 1,397 delay buffers and 29,886 hold and scan input delay cells of R17 are in. The hold cells, and a tree that
does not need them, are the larger lever there, not the row.

The arrangement neither routes nor times: its placed design overflows 11,945 times before the tree and hold cells
are in, and it loses 361 ps of setup at placement and spreads the loss to the tracker and merge, which R17 did not
touch. Without the timing-driven passes and the repair buffers it routed with 161 overflows; which of the two fills the
crossing was not examined further. The entry figures for a detailed route (setup at global route
no worse than -30 ps) are further away, so main goes back to the 12 um channels and the 50% band of 69b48d3 (70ef9d1), and the egress row's macro placement stays open: neither arrangement meets both the global
route and setup at placement with the frozen RTL. Read from the paths, the band's wire length rather than its cell
area is what limits setup: the worst paths are chains of wire buffers across the band in R17 and R18c.

What was not run: the tree, hold and global route after hold on R18c; a channel width between 19.4 and 31.1 um with
the blockages in place.
