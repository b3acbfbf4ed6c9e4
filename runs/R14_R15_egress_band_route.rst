R14 and R15: the egress band at global route
============================================

R14 (dac6cbc, the frozen RTL) went through the tree and hold stages and stopped in the global router, in the same
place as R10::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (323, 246) usage=3621 limit=3300

Tree and hold of R14
--------------------

.. list-table::
   :header-rows: 1

   * - R14, slow corner, placement estimate
     - Figure
   * - clk_core register mean after the tree builder
     - 800.5 ps, 145 gates outside 40 ps
   * - after the balance step
     - 799.0 ps, no gate outside 40 ps (clk_axil 821.9 ps)
   * - worst slack after the tree, after its repair
     - -239.0 ps, -149.4 ps (TNS -25.6 ns)
   * - leaf-to-leaf scan hops, before and after reordering
     - about 1,700 a chain before, 375 to 510 after (scan_order.txt)
   * - scan input delay cells
     - 6,515
   * - hold cells (none in the tracker loop, 12 on SRAM inputs)
     - 10,966 (u_egress 4,077, u_merge 2,339, u_ingress 1,196)
   * - hold cells and delay cells together, against 8,000
     - 17,481 (R10: 20,488)
   * - hold violations at the fast corner after the stage
     - 2

Cause of the stop
-----------------

The congestion report written at the stop has 11,800 entries. The worst lie on one row of gcells at y = 140.8 um,
x = 194 to 202 um, with a usage of about 4,800 against a capacity of 28. Their sources are the egress entries' gated
clock nets (``clknet_*_u_egress/entries[*].finalize_write_clock`` 9,700 times, ``start_clock`` 5,441 times).

Every egress entry writes three groups of registers behind its own gates (16, 6 and 52 registers), and the placer
puts each register beside the selects that read it, along the whole band. The tree builder moves each gate toward
its registers' middle before it builds the subtree (``entries[0].u_start_gate`` from (138.4, 145.0) to (188.8,
139.6) um, ``entries[0].u_finalize_gate`` from (126.5, 123.9) to (223.3, 115.8) um), so 166 gates and 212 BUFx24
subtree roots ended in a box of 25 x 20 um near (190, 140) um, against fewer than 40 gates there after placement.
From there the 507 subtrees cross the band side by side on the clock layers.

Global route of the tree alone
------------------------------

Each tree was routed globally with the route stage's settings (adjustment 0.15, five congestion iterations, clocks on
M4 to M7), before any hold cell, to see which change removes the stop:

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - R14 placed, no tree
     - 9 overflows in about 4 minutes
   * - R14's tree
     - GRT-0228, usage 3,428
   * - gate copies of at most 24 registers (TX1), then the tree builder
     - GRT-0228, usage 3,435
   * - gate copies by extent, at most 30 um and 64 registers (416 gates, 2,446 copies), then the tree builder
     - past the stop, then over 30 minutes of GRT-0273, taking the double spacing off one clock net at a time, and
       stopped
   * - the same tree with the non-default rules taken off its 6,627 clock nets
     - 376 overflows (M4 189, M2 90, M6 90) in 356 s

From 214185e flow/cts.tcl splits every gate whose registers spread over more than 30 um, or number more than 64,
into copies on the same enable and test enable, one for each group of nearby registers, and builds the tree with
``-apply_ndr none``. On R14's placement the copies cost 43 ps of mean insertion (843.9 against 800.5 ps) and twice the
clock buffers (12,148 against 5,912), since the builder still puts two levels under every copy.

R15
---

R15 runs the flow of 214185e from R14's placed database, from 01:43 UTC on 2026-12-25. Its tree split 416 gates
into 2,446 copies and left the clk_core register mean at 843.9 ps with 105 gates outside 40 ps; the balance step
took about 60 minutes and ended at 843.6 ps with 5 gates outside (clk_axil 854.9 ps).

R15b is R15 without the balance step (its tree database copied as the balanced one), started at 02:05 to reach the
global route sooner. Its timing after the tree, before repair, is -697.0 ps (TNS -217.3 ns, against R14's -239.0 ps).
The worst path is a new cost of the copies: one enable net now reaches every copy of a gate across the die::

    Startpoint: u_desc_queue/write_pointer[0]$_SDFFE_PP0P_
    Endpoint: u_desc_queue/slot[7].u_string_gate/u_icg_copy7 (rising clock gating-check end-point clocked by clk_core)
     95.8 1268.4 v u_desc_queue/_10379_/Y (AND2x2_ASAP7_75t_L)
    646.4 1914.8 v u_desc_queue/slot[7].u_string_gate/u_icg_copy7/ENA (ICGx1_ASAP7_75t_L)
   -306.4 1217.8   library setup time
          -697.0   slack (VIOLATED)

The enable is still unbuffered at that point; the repair after the tree has to buffer it. When this record was
committed, R15 was in the repair after the tree and R15b had been in it for 40 minutes, so neither had reached the
hold or route stages, and the effect of the copies on setup after repair and on the route is not known.

Not checked
-----------

- The 376 overflows of the probe are not removed, and the route stage runs only five congestion iterations.
- Whether the clock nets without double spacing meet sign-off's clock slew of 60 ps at the typical corner.
- Sign-off's equivalence with gate copies in the netlist.
