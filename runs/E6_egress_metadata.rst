E6: egress metadata for any mix of segments
============================================

With metadata for 96 segments, one beat per cycle held only while at most 91 one-beat segments followed a 160-beat
rewritten segment. Behind such a segment every later segment waits until the rewritten one has left, and with
one-beat segments arriving one per cycle the entries ran out: fwd_in_tready fell for 89 cycles in the testbench's
mixed run (a 9,216-byte segment grown to 160 beats, then 200 one-beat segments), against the 16 cycles that the
segment's growth allows::

    FIGURE mixed_beats_per_cycle 0.794
    FIGURE mixed_tready_low_cycles 89
    BENCH FAIL: fwd_in_tready low in 89 cycles behind a 160-beat rewritten segment, its growth allows 16 (cycle 1185, mixed_segments)

The requirements ask for one beat per cycle for any mix. The specification (Rates) now derives the entry count from
that case: the rewritten segment's first beat leaves 4 or 5 cycles after its last beat arrives, its last beat 160
cycles later, and one segment arrives in each of those cycles, so at most 166 entries are in use. The buffer's 512
beats do not bound it, since those segments hold 165 beats. The registered ready needs three entries of margin, so
ENTRIES is 169 (rtl/tpr_egress.v), and fwd_in_tready falls at 167 in use.

The count was found with a private copy of the testbench that records the peak of the egress's entries in use
(with ENTRIES at 256) and was then checked at 168 and 169. One to four one-beat segments were sent ahead of the large
one to try both cycle parities.

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Peak entries in use
     - fwd_in_tready low (growth allows 16)
     - fwd_out idle cycles after the large segment began
   * - 96
     - at the limit (not recorded)
     - 89
     - 0
   * - 168
     - 166
     - 17
     - 0
   * - 169
     - 166
     - 15
     - 0
   * - 256
     - 166 (165 at the other parity)
     - 15
     - 0

An entry holds 73 bits (69 before E5 added the IHL). Every field is used by a one-beat segment too, because such a
segment can be rewritten and patched, so no field could be dropped for the short segments. A quick synthesis of
tpr_egress alone (Yosys and ABC at the slow corner, outside the flow):

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Cells
     - Flops
     - Clock gates
     - Area
   * - 96
     - 29,321
     - 10,166
     - 301
     - 16,196 um2
   * - 169
     - 40,049
     - 15,652
     - 520
     - 18,675 um2

That is about 147 cells and 75 flops an entry, 10,728 cells in all, about 8% of R9's 131,416 standard cells.

``signoff run --only lock,design,bench`` passes with 169 entries, 15 of 15 runs, mixed run 0.958 beats per cycle
with fwd_in_tready low in 15 cycles. Not checked: placement and timing of the larger metadata. The take's record
select grows from 96 to 169 inputs and was already at -228.7 ps on R9 (``take_select_reg`` to
``patch_length_reg``), so it is the next path to watch. The README's open item on the 96 entries is not updated here.
