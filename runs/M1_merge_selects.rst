M1: merge selects registered ahead
==================================

R9's sign-off has four groups of failing setup endpoints that end in the merge. Timed again on R9's final.odb with
its SS extraction, their worst paths show where the time goes:

- ``unit[0].u_unit/string_slot`` to ``residue_byte`` (1,490 endpoints, -104.2 ps). Eight one-hot slot flops each
  select 512 string bits. Of the 882 ps from the slot clock to the residue flop, 552 ps lie before the rotator: the
  slot flop under load (114 ps), a chain of buffers to 512 selects (305 ps) and the eight-way select (117 ps).
- ``u_payload_lanes/count`` and ``first_lane`` to the byte clock gates (70 + 14 endpoints, -86.6 and -70.4 ps). The
  lane range and word of each piece were decoded in stage 3 from the registered first lane, count and word, 667 ps
  from the count flop to the gate's enable.
- ``u_checksum/stage2_valid`` to the byte clock gates and the stage 2 gate (98 + 2 endpoints, -132.7 ps). The
  checksum's ready reaches the merge boundary 186 ps after its clock. The merge then spends 608 ps: five levels of
  emit and write logic, and one ``m3_write`` net that feeds 192 gate enables through a chain of BUFx2 and BUFx3
  cells loaded with 17 to 28 pins each (388 ps). The egress's registered ready shares the path (-131.7 ps).
- ``u_ingress/field_select`` to ``m2_total`` and the other stage 2 registers (42 endpoints, -89.6 ps). One flop
  selects all 88 segment field bits of the two-entry beat queue, and its buffer tree of 97 loads costs 175 ps before
  the merge's site selection starts.

::

    Startpoint: u_merge/unit[0].u_unit/string_slot[1]$_DFFE_PP_
    Endpoint: u_merge/word[1].lane[28].residue_byte[1]$_DFF_P_
         3   14.5  158.5  114.1  759.5 ^ u_merge/unit[0].u_unit/string_slot[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
        17   15.9   59.3   53.8 1063.9 v u_merge/unit[0].u_unit/place12204/Y (BUFx3_ASAP7_75t_L)
         2   14.4  124.9   81.4 1197.3 v u_merge/unit[0].u_unit/_5826_/Y (OR4x1_ASAP7_75t_SL)
                                -104.2   slack (VIOLATED)

    Startpoint: u_checksum/stage2_valid_reg$_SDFFE_PP0P_
    Endpoint: u_merge/word[2].lane[1].u_byte_gate/u_icg
        11   12.8  157.3   74.7 1092.7 ^ u_merge/_12710_/Y (NOR2x1_ASAP7_75t_L)
        17   21.9  149.2   81.5 1178.3 ^ u_merge/place8885/Y (BUFx2_ASAP7_75t_L)
        25   27.6  128.3   70.2 1283.4 ^ u_merge/place8879/Y (BUFx3_ASAP7_75t_L)
        28   24.4  110.3   76.8 1398.8 ^ u_merge/place8878/Y (BUFx3_ASAP7_75t_L)
                                -132.7   slack (VIOLATED)

Fix
---

- Each merge unit takes its string's ring slot from stage 1 (``m2_string_slot``, the view slot of its candidate),
  selects the string while the pass waits in stage 2 and registers it behind its own clock gate. Stage 3 starts at
  the rotator. The ring slot is released only when the pass is written, so it holds the same string throughout.
- Every piece's lane range is decoded in stage 2 and registered as two 64-bit masks, lanes in the first word and
  lanes that wrap into the next one. The one-hot word, which comes late in stage 2, is registered as it is, with a
  copy per 8-lane group, so each byte's enable is one AND-OR away from flops.
- The rotators' shift copies and the lane registers sit behind clock gates, so the stage 3 load reaches a few gate
  enables and no hold multiplexers.
- Every control term of stage 3 is split into what the merge's own flops decide and what waits for ``out_ready``,
  which enters last. The byte gates take their write from a copy of ``m3_valid`` for each 4-lane group, so
  ``out_ready`` drives 16 group gates of 12 bytes each, and the stage 2 gate has a copy of ``m2_valid`` of its own.
- The ingress's field select is held in four copies, one for each group of field bits (count, flags and flow,
  offset, payload length and its flags, and the sequence number with SYN and IHL).

Copies of a register survive synthesis only with a keep attribute on their process as well. With the attribute on
the register alone, as the rotators had it, Yosys merges them: R9's netlist has one shift register per rotator
(``group[7].shift_amount``), not eight, so every shift bit drove 512 selects. The rotators now keep their process
too, and so do the new copies.

No port transfer moves by a cycle, so the specification is unchanged. The bench figures match main's exactly
(563.26 Gb/s, 0.958 beats a cycle in the mixed run, fwd_in_tready low for 15 cycles).

Results
-------

We judged the change as in run E5. The ingress, merge and checksum were synthesized together (Yosys with the ORFS
speed script of ABC, LVT and SLVT SS libraries, 909 ps, units kept as modules), the fanout repaired with OpenROAD's
``repair_design`` and the slice timed from its inputs at 0 ps with ideal clocks. The same netlists were also placed
alone in a 190 x 118 um die (global and detailed placement, placement parasitics), which shows some wire but none
of the block's floorplan. Arrival times:

.. list-table::
   :header-rows: 1

   * - Arrival
     - Synthesis, before
     - Synthesis, after
     - Placed, before
     - Placed, after
   * - ``residue_byte`` from the string (``string_slot``, then ``string_data``)
     - 385.5 ps
     - 296.2 ps
     - 752.2 ps
     - 470.4 ps
   * - ``residue_byte`` from anywhere
     - 430.5 ps
     - 343.9 ps
     - 752.2 ps
     - 518.7 ps
   * - Byte gates from the lane registers
     - 435.6 ps
     - 217.6 ps
     - 532.0 ps
     - 300.2 ps
   * - Byte gates from ``stage2_valid``
     - 376.6 ps
     - 309.3 ps
     - 520.1 ps
     - 511.1 ps
   * - Byte gates from anywhere
     - 435.6 ps
     - 350.8 ps
     - 569.6 ps
     - 543.5 ps
   * - Stage 2 gate from ``stage2_valid``
     - 429.0 ps
     - 288.2 ps
     - 657.1 ps
     - 371.8 ps
   * - ``m2_*`` from ``field_select``
     - 671.1 ps
     - 643.7 ps
     - 776.4 ps
     - 796.1 ps
   * - String register (``string_slot``, then ``string_data``)
     - 460.4 ps
     - 198.8 ps
     - 686.8 ps
     - 589.8 ps
   * - Lane registers
     - 494.2 ps
     - 530.1 ps
     - 619.7 ps
     - 645.5 ps
   * - Cells, area
     - 51,895, 6,718 um2
     - 51,983, 6,965 um2
     -
     -
   * - Flops, clock gates
     - 7,708, 203
     - 8,761, 210
     -
     -

Two placements of the same logic differ by up to 60 ps on a path, so the placed figures are only good to that.
Neither look reproduces R9's failures: both time these groups with hundreds of ps to spare before the change, since
R9's loss is long wires, buffer chains and the clock gates' early clock. We therefore also estimated R9's worst paths
after the change from R9's own cell delays, keeping what stays and taking out what the change removes:

.. list-table::
   :header-rows: 1

   * - Group
     - R9 slack
     - Estimate after
   * - ``string_slot`` (now ``string_data``) to ``residue_byte``
     - -104.2 ps
     - about +370 ps
   * - ``count`` and ``first_lane`` (now the range and word registers) to the byte gates
     - -86.6 ps
     - about +350 ps
   * - ``stage2_valid`` to the byte gates
     - -132.7 ps
     - about +150 to +200 ps
   * - ``stage2_valid`` to the stage 2 gate
     - -67.5 ps
     - about +250 ps
   * - ``field_select`` to ``m2_*``
     - -89.6 ps
     - about +10 to +40 ps
   * - New: ``m2_string_slot`` to ``string_data``
     -
     - about +200 ps
   * - Lane registers (R9: ``write_lane`` to ``u_payload_lanes/word``)
     - +35.1 ps
     - about 0 to +35 ps

The testbench passed after each step (``signoff run --only lock,design,bench,mutants,coverage``: 15 of 15 runs,
mutants 28 of 30 and 20 of 20 with main's two survivors, 100% of lines and branches).

Not checked: the block's placement, routing and sign-off extraction. The gain on the byte gates from
``stage2_valid`` rests on the estimate alone, since both quick looks buffer ``out_ready`` to the 16 group gates
about as slowly as they buffered ``m3_write`` before. The field select copies show no gain in either look, and the
group keeps most of its stage 1 logic (a 16-bit compare of the offset, the applied chain and the pass total), so
it stays short of 100 ps of margin at 909 ps and is expected to fail at 877 ps. The lane registers now end the
range decode in stage 2 and have little margin. The merge gains about 1,050 flops and 7 clock gates, which the scan
chains and the floorplan's utilization (51.9% at the start) absorb, but no placement of the block was run to show
it.
