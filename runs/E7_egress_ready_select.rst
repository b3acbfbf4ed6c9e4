E7: fwd_out_tready picked last in the egress
=============================================

After R10b's placement (909 ps, slow corner, placement parasitics) two failing groups were left, and one of them
was the output ready into the egress::

    fwd_out_tready -> u_egress                       -114.3        365

fwd_out_tready enters with 40% of the period as input delay, so 364 ps of the cycle are spent before it reaches the
block. In R10b it then passed about nine gate levels before it spread to the one-hot read and take selects, the
read and take pointers and the sequence word select.

Cause
-----

E5 had already formed the two read enables for both ready values and picked one with the ready. Synthesis undid
most of that:

- Yosys's opt_share turns a multiplexer of two like cells that share an input into one cell behind a multiplexer.
  ``read_pointer_reg + beats_read`` for the two ready values became one adder with the ready in its operand, and
  the compares of ``segments_read`` and the take entry increment went the same way (``en ? a + 1 : a`` becomes
  ``a + en`` in peepopt).
- ABC takes every input as arriving at time 0. It knows nothing of the input delay, so it treats the ready like any
  flop output and buries it in the balanced logic of the take and read conditions.

A quick synthesis of the egress at 909 ps shows the result with ideal wires. The worst path from the ready was ten
cells, two of them buffers, before the sequence select copies::

    363.6  363.6 v input external delay
      3.4  367.0 v fwd_out_tready (in)
     47.9  414.9 v _38620_/Y (OR3x1_ASAP7_75t_L)
     52.0  466.9 ^ _38627_/Y (NAND2x1_ASAP7_75t_L)
     ...
     33.5  721.8 ^ _64357_/Y (AND3x1_ASAP7_75t_L)
           721.8 ^ sequence_select_copy[10].sequence_select_reg$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)

Fix
---

Every enable and next state that depends on the ready is now formed from flops for both of its values, and the
ready picks one last (rtl/tpr_egress.v, READY OUTCOMES). The pick is written as AND-OR gates rather than as a
multiplexer, so that opt_share does not see it, and the outcomes are held as nets with keep.

- Read side: the read pointer and read entry are added up for both values (``read_pointer_ready`` and
  ``read_pointer_waiting``), and the one-hot read select and the force flag take their shift and clear enables
  from a pick of two precomputed compares.
- Take side: the take enable, the entry advance and the take entry are picked in the same way, and each copy of the
  sequence word select picks between its two precomputed values.
- The macro enables pick between the two values of the whole enable, write phase included.

The cycle behaviour at the ports is unchanged, since each pick selects exactly the value that the old expression
gave for that ready. No register was added and no skid buffer was needed.

Results
-------

Quick synthesis of tpr_egress alone, with the flow's settings (ORFS synthesis script, hierarchical, LVT and SLVT SS
libraries, ABC at 909 ps, the flow's dont-use list), then OpenROAD with ideal clocks and ideal wires: fwd_out_tready
with 363.6 ps input delay, 25 ps setup uncertainty and the 5% derate. ``repair_design`` changed nothing on these
netlists. Before is the RTL of 4fda083, after is 124e4b0.

.. list-table::
   :header-rows: 1

   * - Latest arrival from fwd_out_tready
     - Endpoints
     - Before
     - After
   * - ``take_select_reg``
     - 169
     - 686.4 ps
     - 634.4 ps
   * - ``read_select_reg``
     - 169
     - 688.7 ps
     - 591.6 ps
   * - ``sequence_select_copy[*]``
     - 16
     - 721.8 ps
     - 519.3 ps
   * - ``take_entry_reg``
     - 9
     - 711.3 ps
     - 540.7 ps
   * - ``read_entry_reg``
     - 9
     - 678.0 ps
     - 578.3 ps
   * - ``read_pointer_reg``
     - 10
     - 621.5 ps
     - 608.9 ps
   * - ``take_ihl_reg``
     - 4
     - 688.3 ps
     - 622.8 ps
   * - macro enables (``ce_in``)
     - 4
     - 619.6 ps
     - 553.9 ps
   * - all endpoints of the ready
     - 424
     - 721.8 ps
     - 634.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst slack from fwd_out_tready (ideal)
     - 145.9 ps
     - 242.3 ps
   * - Worst slack from flops (ideal)
     - 256.2 ps
     - 210.3 ps
   * - Cells of tpr_egress (clock gates and macros aside)
     - 41,590
     - 42,255
   * - Area with clock gates and macros
     - 18,395.8 um2
     - 18,453.7 um2
   * - Flops
     - 15,652
     - 15,652

The worst path from flops is in both netlists the macro output to ``patch_length_reg`` (bytes 2 and 3 of the beat
plus the step), which this change does not touch. ABC built that 16-bit adder differently in the second run (a MAJ
chain), which accounts for the 46 ps.

The ready now reaches the register enables in fewer levels, but not in one or two. On the take side ABC still
derives the entry advance from the picked take enable and the last mark (NOR2, OR2, OR2, then an inverter) before
the buffer tree of the 200 loads. On the read side the shift enables are an OA21 and an OR4 past the ready. The
ready cannot be made late for ABC from the RTL, and cutting it with a kept cell or a module of its own was outside
this change.

Checks
------

``signoff run signoff/omolon_tpr.toml --only lock,design,bench,mutants,coverage -j 3`` on 124e4b0:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - pass, 14 of 14
   * - bench
     - pass, 15 of 15 runs, egress_gbps 563.26, mixed run 0.958 beats a cycle with fwd_in_tready low in 15 cycles
   * - mutants
     - pass, 28 of 30 and 20 of 20, the same two survivors as B1 (``fate_count`` constant in the ingress,
       ``write_valid_reg`` stuck at 1 at one entry's finalize gate); the runs without a mutant passed, power_up_reset
       included
   * - coverage
     - pass, lines 1,325 of 1,325 and branches 527 of 527
   * - lock
     - not applicable in that working copy

Not checked
-----------

- Placement. The gain with wires and the buffer trees of the 169-bit selects will only show in the next full
  placement, so whether the group closes is open. The ideal arrival fell by 87 ps against R10b's -114.3 ps.
- A formal equivalence of the old and new egress. The argument for equal behaviour is the pick itself and the
  bench, mutants and coverage above.
- Register copies of the take and read select state per group of select flops, which would shorten the buffer
  tree behind the pick. They were not needed for the bench figures and were not tried.
- Hold, the flat synthesis (FLAT_SYNTHESIS = 1) and the rest of the block.

Placement of the block
----------------------

Run R14 placed the block with this RTL (record R12_R13_R14): the fwd_out_tready group, 397 endpoints at -137.4 ps in
R13, is gone from the placed reports. After R14's tree the ready is again on the worst path, into the patch gate's
enable, because that gate sees the clock about 326 ps before its registers (-149.4 ps after the tree's repair).
