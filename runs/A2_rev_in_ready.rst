A2: registered rev_in_ready
===========================

The whole sign-off on R9 lists one output-budget miss, rev_in_ready, against its 48% outside share:

.. code-block:: text

   omolon_tpr:slack:output_setup/*     -143.9 ps at the slow corner on rev_in_ready, from u_tracker/input_read_bank[5]

Cause
-----

rev_in_ready was ``~hold_input & (~input_valid | reverse_grant)``. The grant compares the reverse header's bank with
u_tracker's input_read_bank, the one-hot bank of the forward lookup reading at the next edge, so the port was
driven through the read arbitration from flops in the middle of the tracker row. The port budgets assume that a
ready leaves a flop through at most one gate.

Fix
---

rev_in_ready now comes from a flop, and a skid register of 106 bits (header and flow) stands in front of the input
stage. A header taken while the input stage waits for its bank read goes to the skid register, and ready is low
from the next edge until the skid register has moved its header into the input stage. The ready flop is loaded
with ``~hold_next & ~skid_valid_next``, so it falls for a core reset and the sweep on the same edge as before. The
grant now ends at that flop and at the load enables of the two registers, inside one core cycle.

A header taken into a free input stage, or one whose header ahead is granted at that edge, goes straight into the
input stage, so the latency without contention stays at 5 cycles. A header that waits in the skid register does so
only while the one ahead waits for its grant or for room behind it, and its latency from the rev_in transfer then
counts that cycle. With rev_out_ready low the block now holds seven headers instead of six. The rev_in_header and
rev_in_flow inputs pass one 2:1 select (skid register or port) before the input stage.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - Before (sign-off on R9)
     - After
   * - back_to_back, flow 8 beside repeated flow 0 (same bank)
     - 5 to 6 cycles
     - 5 to 6 cycles
   * - back_to_back, flow 1 beside flow 0 (other bank)
     - 5 to 5 cycles
     - 5 to 5 cycles
   * - back_to_back, PB2 (flows 16 and 24)
     - 5 to 12 cycles
     - 5 to 12 cycles
   * - back_to_back, write-behind (flow 2 beside flows 3 and 12)
     - 5 to 6 cycles
     - 5 to 7 cycles
   * - backpressure, PB3 (rev_out held 20 cycles)
     - 5 headers taken, 15 cycles refused
     - 6 headers taken, 14 cycles refused
   * - ``make reverse-latency``
     - 5 cycles, limit 6
     - PASS, 5 cycles (testbench and directed bench), limit 6
   * - ``make reverse-latency-broken``
     - refused
     - refused (limit of 2)

The write-behind case has contention from flow 2's own lookups, so its seventh cycle is a header that waited in the
skid register, which the requirement's bound without contention does not cover.

Not checked
-----------

- The output budget itself. No synthesis or placement has been timed with the flop, so the -143.9 ps row in
  signoff/pending stands until the next layout.
- The 2:1 select on the 106 input bits against the 48% input budget (447.7 ps inside at 909 ps).

Bench, mutants and coverage
---------------------------

On /work/main with the uncommitted egress edits of that moment, ``signoff run --only lock,design,bench`` passed
all ten runs. After the testbench gained mixed_segments and power_up_reset (7e2c3df), the run with mutants and
coverage failed in every group on mixed_segments alone (fwd_in_tready low 89 cycles against 16, the egress's 96
metadata entries). In a scratch clone of 1474bdc with mixed_segments left out of the run list,
``--only design,bench,mutants,coverage`` passed: eleven runs including power_up_reset, mutants 28 of 30 and 20 of
20 in control (the two survivors of B1), lines 1,288 of 1,288 and branches 508 of 508. The lock group did not run
in the clone.
