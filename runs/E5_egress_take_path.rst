E5: egress take path and the other beat-wide selects
=====================================================

The worst setup path of R9's sign-off (-425.4 ps at the slow corner, 32 endpoints) ran from the take pair select
through the take multiplexer to ``take_data[3:0]``, decoded the IHL of that same beat into the sequence word and
picked one of 16 words across the beat into ``patch_seq_reg``. The beat spans the egress row, so the path crossed the
datapath twice in one cycle::

    Startpoint: u_egress/take_pair_copy[0].take_pair_reg$_SDFFE_PP0P_
    Endpoint: u_egress/patch_seq_reg[7]$_DFF_P_
        64   45.3475    0.0284    0.1150    1.4112 v u_egress/wire15952/Y (BUFx24_ASAP7_75t_L)
                                           -0.4254   slack (VIOLATED)

The same report has three more egress groups of that kind among its worst:

.. list-table::
   :header-rows: 1

   * - From, to
     - Worst slack (R9)
     - Shape
   * - ``hold_valid_reg`` to the data inputs of all four macros (574 endpoints)
     - -409.5 ps
     - one flop selects held or incoming beat for all 1,024 macro data inputs
   * - ``write_pointer_reg`` to the data inputs of buffers 2 and 3
     - -274.0 ps
     - the lead pair of the write, in the same select
   * - ``read_pointer_reg`` to the macro enables
     - -293.1 ps
     - a 512-way select of the last marks, then the read enables of all four macros
   * - ``write_pointer_reg`` to ``beat_last_reg``
     - -205.4 ps
     - the accept pointer added up, then decoded over 512 marks

Fix (rtl/tpr_egress.v):

- Each metadata entry keeps the segment's IHL, written from the first beat as it enters the buffer. The select of
  the word that holds the sequence number is registered one cycle ahead, in one flop per word, from the IHL of the
  entry at the take pointer or of the next entry. The take then crosses the beat once, in the gather of that word.
- The held-or-incoming select of the write data is registered in the read cycle before each write, in one copy per
  macro pair and 32-bit word.
- The accept pointer is a register of its own (it counts accepted beats), so the mark write decodes a register.
- The last marks of the two beats at the read pointer and the pass-through bits of the two entries there are looked
  up in the write cycle before the read, with the mark or entry written in that cycle taken from the input. The read
  pointer and read entry move only at the end of a read cycle, so the values are exact when the read uses them.

Every change keeps the function and the cycle of every port transfer, so the specification is unchanged. The four
selects add 32 + 16 + 4 + 4 flops and the pointer 10, and the IHL adds 4 flops to each entry.

Results
-------

A quick synthesis of tpr_egress alone (Yosys, ABC with the ORFS speed script, LVT and SLVT SS libraries, 909 ps),
fanout repaired by OpenROAD's ``repair_design`` without placement, and timed with ideal wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (96 entries)
   * - Arrival at ``patch_seq_reg``
     - 536.7 ps
     - 360.2 ps
   * - Arrival at the macro enables
     - 573.2 ps
     - 580.2 ps
   * - Cells, area
     - 28,294, 15,981 um2
     - 29,321, 16,196 um2
   * - Flops
     - 9,720
     - 10,166

Without wires this look shows the logic depth only. The R9 failures are mostly wire and buffer delay across the
egress band (about 420 ps of the take path's 1,146 ps lie in the buffers of the pair select and the sequence
decode), and the gain there will only show after a placement, which was not run. The macro enables gained nothing at
the synthesis level, because without wires their worst path runs through the compare of the allocate and finalized
pointers (``entry_behind``) both before and after.

The testbench passed after the change (``signoff run --only lock,design,bench``, 15 of 15 runs with the metadata
change of E6 on top). Not checked: timing after placement, routing or sign-off extraction, and the paths from
``patch_offset_reg`` and ``patch_enable_reg`` to ``output_data_reg`` (-249.8 and -226.9 ps on R9), where the patched
sequence number is added and then spread over the beat once, and the record select of the take (-228.7 ps to
``patch_length_reg``), which grows with the entry count of E6.
