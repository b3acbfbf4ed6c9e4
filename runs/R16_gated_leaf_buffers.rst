R16: gated leaf buffers instead of gate copies
=============================================

How R15 ended
-------------

R15 (the gate copies of 214185e, from R14's placed database) and R15b (the same without the balance step) both
stopped in detailed placement, R15 at the end of the balance step and R15b at the end of the repair after the tree::

    [INFO DPL-0034] Detailed placement failed on the following 325 instances:
    [ERROR DPL-0036] Detailed placement failed.

The cells that found no site within 500 sites and 100 rows are egress entry registers, ``take_select_reg`` bits and
gate copies (``u_egress/entries[149].u_start_gate/u_icg_copy1``) in the egress band. The copies had added 1,939 gates
and 6,236 clock buffers to a band that global placement fills at a target density of 0.92 (GPL-0302, R14's
place.log), and the delay buffers of the balance step and the buffers of the repair found no room left. Neither run
reached the hold or route stages.

The change (d4ac8b2)
--------------------

The stop of R14 (GRT-0228) came from the tree builder putting the root of every gate's subtree at the middle of its
registers: the registers of each egress entry lie along the whole band, so the 507 entry subtrees started in one
place. The probe below counts cells in the box x 180 to 260 um, y 80 to 150 um of the band:

.. list-table::
   :header-rows: 1

   * - Database
     - Clock gates
     - Tree buffers
     - Other cells
   * - R14 placed
     - 2
     - 0
     - 15,853 (3,302.8 um2)
   * - R14's tree
     - 340
     - 1,130 (397.9 um2) and 35 delay buffers
     - 15,853
   * - the leaf buffers below, first try (LB1)
     - 2
     - 1,091 leaf and trunk buffers (254.9 um2), 44 builder buffers, 535 builder delay buffers
     - 16,011

flow/cts.tcl now builds the subtree of every gate whose registers spread over 30 um or number over 48 itself: the
registers are split into groups of at most 48 within 30 um, each group gets a BUFx12 at its own centre, and a
BUFx24 beside the gate drives the leaves (through a middle level of BUFx24 when there are more than 8 leaves). The
gate stays where placement put it and keeps its one enable; the tree builder is told to skip these nets
(``set_cts_config -skip_nets``) and builds the tree down to the gates' clock pins. On R14's placement 417 gates get
2,902 leaf buffers, and 128 of them 304 middle buffers.

Two mistakes of the first try are fixed in the committed script: names with backslashes did not match the skip
list, so the builder still built subtrees for 98 trunk nets (found by its CTS-0010 lines), and the checksum's stage
gate drove 24 leaves from one BUFx24 with 250 ps of slew at the far leaf (hence the middle level).

Figures on R14's placement
--------------------------

Register clock arrivals are measured by a probe script (late rising arrival at every clk_core register clock pin,
slow corner, placement estimate, clock wires at M5's resistance). It is not the balance step's measure: on LB1 the
probe gave a mean of 740.4 ps where the balance step reported 816.6 ps.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register mean (probe)
     - p5 to p95
     - Min to max
     - Builder's delay buffers
   * - LB1 (skip list broken for bracketed names)
     - 740.4 ps
     - n/a
     - 537.1 to 900.8 ps
     - 2,116
   * - LB2 (the committed script)
     - 523.9 ps
     - 433.1 to 591.8 ps
     - 326.0 to 648.9 ps
     - 1,610
   * - LB2 with the builder's delay buffers taken out
     - 541.3 ps
     - 414.9 to 661.6 ps
     - 384.2 to 769.6 ps
     - 0

Global route of each tree alone, with the route stage's settings (adjustment 0.15, five congestion iterations),
before hold cells:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock layers
     - Overflow (M2 / M4 / M6)
   * - R14 placed, no tree
     - M4 to M7
     - 9
   * - R14's tree
     - M4 to M7
     - GRT-0228 stop
   * - gate copies, no non-default rules (R15's tree)
     - M4 to M7
     - 376 (90 / 189 / 90)
   * - LB1
     - M4 to M7
     - 5,002 (37 / 3,027 / 1,729)
   * - LB2
     - M4 to M7
     - 5,431 (43 / 3,282 / 1,979)
   * - LB2
     - M2 to M7
     - 298 (80 / 138 / 77)

With clocks held to M4 to M7 the 417 trunks, which cross the band like the enables of the copies did, fell on the
two horizontal clock layers; the copies' enables were signal nets and used M2 to M7. The route stage, the detailed
route and the post-route stage now route clock nets on M2 to M7 (the placement estimate of flow/groute.tcl too).
The floorplan script keeps M4 to M7, since changing it would place the design again and it routes no clock.

R16 and R16b
------------

R16 runs the flow of d4ac8b2 from R14's placed database (placement reused by content), from 04:31 UTC. R16b is the
same from the same tree database without the balance step (the tree copied as the balanced database), to reach the
global route sooner. The tree is the same in both (the database has the same size to the byte as LB2's).

The balance step's own measure (clock wires at the resistance fitted in flow/setup.tcl, not M5's) reads the leaf
tree very differently from the probe above::

    before: clk_core register mean 816.5 ps, clk_axil 721.5 ps, 110 gates outside 40 ps
    after 35 moves (32 buffers removed, 23 gates moved): clk_core register mean 813.7 ps, clk_axil 819.8 ps, 7 gates outside 40 ps

With that resistance the wire from a trunk buffer to its farthest leaf takes 24.0 ps at the median and 77.8 ps at
most (417 trunks), so the trunks are not what keeps the mean at 814 ps; the builder's tree above the gates and its
1,610 delay buffers are. The insertion target of 400 ps is not approached by this tree.

R16b, slow corner, placement estimate unless noted:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - after the tree, before repair
     - -194.7 ps, TNS -31.9 ns (worst: u_egress/u_patch_gate ENA)
   * - after the repair after the tree
     - -124.9 ps, TNS -30.1 ns (worst: u_tracker/result_offset[9]); legalized without a failure
   * - scan input delay cells
     - 8,025
   * - hold cells (none in the tracker loop)
     - 16,797 (u_egress 7,263, u_merge 2,713, top level 1,718, u_ingress 1,427, u_strings SRAM inputs 491)
   * - hold and delay cells together, against 8,000
     - 24,822 (R14 with the builder's tree and the balance step: 17,481)
   * - fast-corner hold misses after the stage
     - 31
   * - global route, five iterations, clocks on M2 to M7
     - 16,226 overflows (M2 2,669, M3 4,651, M4 2,560, M5 3,218, M6 1,608, M7 1,520), 2,673,302 um
   * - setup at global route, before its repair
     - -860.1 ps, TNS -402.2 ns; 943 ps of slew on a scan hold cell input in u_egress

Where the overflows lie, in 40 x 30 um tiles (x to the right, y upward; the congestion report's gcells summed)::

     y \ x   0     40     80    120    160    200    240    280    320
     180      0      0      0      0    133     93      0      0      0
     150      0      0      0     33     93    327      0     15      0
     120      0      0      0    319   4192   4646    973    384     27
      90      0      0      0     70    533   2477    945    329     31
      60      0      0      0      0    106    205     73     33      0
      30      0      0      0      0     36    100     48      4      0

11,800 of them lie in the egress band between x = 120 and 240 um. A count of the cells whose origin lies in the band
(x 106.8 to 327.0 um, y 88.2 to 149.2 um, 13,432 um2):

.. list-table::
   :header-rows: 1

   * - Database
     - Logic, hold and repair cells
     - Clock gates
     - Tree buffers
     - Builder's delay buffers
     - Leaf, middle and trunk buffers
     - Share of the band
   * - R14 placed
     - 43,501 (8,745.2 um2)
     - 520 (136.5 um2)
     - 0
     - 0
     - 0
     - 66%
   * - R16b after hold
     - 48,347 (9,245.2 um2)
     - 392 (102.9 um2)
     - 678 (247.6 um2)
     - 1,293 (565.6 um2)
     - 2,928 (806.7 um2)
     - 82%

R16, with the balance step, slow corner, placement estimate unless noted:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - after the tree and the balance step, before repair
     - -195.8 ps, TNS -38.2 ns
   * - after the repair after the tree
     - -103.6 ps, TNS -28.5 ns
   * - scan input delay cells
     - 7,901
   * - hold cells (none in the tracker loop)
     - 15,036 (u_egress 6,632, u_merge 2,630, top level 1,558, u_ingress 1,423, u_strings SRAM inputs 131)
   * - hold and delay cells together, against 8,000
     - 22,937
   * - fast-corner hold misses after the stage
     - 20
   * - global route, five iterations, clocks on M2 to M7
     - 15,191 overflows (M2 2,568, M3 4,278, M4 2,259, M5 3,062, M6 1,414, M7 1,610), 2,679,183 um
   * - setup at global route, before its repair
     - -725.6 ps, TNS -387.6 ns

The balance step saved 1,885 hold and delay cells and about 1,000 overflows; the band is full either way. A hold
path of R16's repaired tree (fast corner, before the hold stage) shows where the egress hold cells come from, and the
builder's delay chains::

    clkbuf_1_0_1_clk -> delaybuf_1587 ... delaybuf_1591 (five BUFx24, about 70 ps) -> ... clkbuf_leaf_28_clk
      -> four delay buffers -> u_egress/u_write_gate -> gtrunk -> gleaf_0 -> u_egress/write_lost_reg (launch, 463.8 ps)
    ... clkbuf_leaf_42_clk -> u_egress/entries[159].u_finalize_gate -> gtrunk -> wire19706 -> delaybuf_1137,
      delaybuf_1138 -> gmid_0 -> gleaf_0 -> u_egress/entries[159].lost (capture, 593.6 ps)
    -38.2   slack (VIOLATED)

The capture leaf is 130 ps later than the launch leaf. Its trunk, which the tree builder was told to skip, carries
a long-wire buffer (wire19706) and two buffers named as the builder's delay buffers; which step put them there was
not traced.

R16b was stopped in the repair after the global route (by hand, at 06:03 UTC), since a database with that overflow
does not meet the entry figures for detailed routing; R16 was stopped the same way at 06:37 UTC.

R17 (69b48d3) places the design again with the egress band sized for 50% fill instead of 62% (the guide now reaches
x = 54.0 um: 16,667.9 um2 against 13,441.9) and sizes each leaf buffer by its load (BUFx4 up to 12 registers, BUFx8
up to 24, BUFx12 above), from 05:58 UTC.

Not checked
-----------

- Clock slew at the typical corner with sign-off's parasitics on the leaf and trunk nets (the probe saw 16 register
  clock pins over 60 ps at the slow corner on LB1).
- Whether the 298 overflows go away in the route stage's five iterations once hold cells are in.
