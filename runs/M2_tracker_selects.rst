M2: tracker loop endpoints and the reverse output select
========================================================

R10b's placement (909 ps, slow corner, placement parasitics) left one structural group in the tracker: u_tracker to
u_tracker, -184.0 ps over 157 endpoints. The path starts at a bank's read data, passes the 30-bit sequence compare
and the one-hot bank select into the record update, and ends at the forwarded record, the reverse record, the
registered bank write enables and the result registers. Two wires between the banks cost 205 and 187 ps. The eight
banks span about 124 um of the tracker row, so a bank at either end is about 55 um from the adjust logic.

The loop itself is fixed at one cycle, so the bank-to-adjust wire stays in it. What the RTL did add was endpoints
that the placement pulls away from the adjust logic:

- ``reverse_record`` took the loop's new record (``next_record``) when the reverse read met the lookup in the loop.
  Its 64 flops feed the reverse adjust, which sits by the rev pins at the west end of the row.
- ``write_bank`` held ``loop_valid & record_changed`` per bank. Each of its 8 flops drives one bank's write enable
  at its own end of the row.

In tpr_reverse, ``rev_out_ready`` arrives with 48% of the period as input delay and chose between the spare queue
and the adjust stage for all 108 data bits of the output register (R9: -53.1 ps, 89 endpoints).

Fix
---

- The reverse record holds the forwarded, written or bank record as before (``reverse_held``), and a flag
  (``reverse_take_forward``) replaces the loop source. The loop's new record is the forwarded record for the whole
  cycle after the capture edge, which is exactly the cycle in which the reverse path reads ``reverse_record``, so the
  record is selected there. No port moves by a cycle and the reverse latency stays 5 cycles (6 with contention).
- ``write_bank`` is the one-hot bank of the lookup in the loop, registered from its flow alone. A single
  ``write_changed`` flop ends the loop, and each bank's enable is ``sweep_active | (write_changed & write_bank[b])``,
  a full cycle from flops.
- The reverse bank select is ORed per bank pair first.
- tpr_reverse loads its output register from the spare head whenever the spare queue is not empty. A load then
  always pops, so ``rev_out_ready`` drives only the valid, count and clock gate enables.

We also tried the per-pair structure (e92a346): each bank pair selected its record and computed the compare, the
stepped delta with its overflow and the retransmit offset beside its banks from kept copies of s and T, with keep on
each pair's results. It made the loop longer in both looks below (681.9 ps in synthesis, 846.2 ps placed), since the
kept boundaries stop the mapper from folding the select into the compare and the central logic then ORs six
sources of every condition. e3fae4a takes it out again. Note that without keep on ``loop_seq`` and ``loop_step``,
Yosys merged them into one pair's copies.

Results
-------

The tracker and the reverse path were synthesized together in a small wrapper with the project's Yosys settings
(ORFS script, LVT and SLVT SS libraries, 909 ps, hierarchy kept) and timed with OpenROAD from flops and macros with
ideal clocks. The same netlists were also placed alone in a 329 x 100 um die with the eight banks at their x in the
block's floorplan, the rev pins on the north edge at x 110 to 230 um and the lookup and result pins on the south
edge (global placement with timing, detailed placement, ``repair_design``, placement parasitics). The placed look
shows the row's wires but none of the rest of the block. Arrival times:

.. list-table::
   :header-rows: 1

   * - Arrival
     - Synthesis, before
     - Synthesis, after
     - Placed, before
     - Placed, after
   * - ``forward_record``
     - 651.0 ps
     - 636.9 ps
     - 772.3 ps
     - 781.3 ps
   * - ``reverse_record`` (after: ``reverse_held``)
     - 659.1 ps
     - 373.0 ps
     - 791.9 ps
     - 504.5 ps
   * - Write enables (``write_bank``, after: ``write_changed``)
     - 621.9 ps
     - 610.0 ps
     - 777.5 ps
     - 743.1 ps
   * - ``result_*``
     - 651.4 ps
     - 635.8 ps
     - 783.7 ps
     - 765.9 ps
   * - Worst tracker endpoint
     - 659.1 ps
     - 636.9 ps
     - 791.9 ps
     - 781.3 ps
   * - Reverse adjust (``patch_*``)
     - 554.6 ps
     - 654.3 ps
     - 759.7 ps
     - 772.2 ps
   * - ``rev_out_*`` data from ``rev_out_ready``
     - 607.7 ps
     - no path
     - 732.8 ps
     - no path
   * - ``rev_out_*`` data from anywhere
     - 607.7 ps
     - 559.8 ps
     - 732.8 ps
     - 670.2 ps
   * - Tracker cells, flops, area
     - 4,087, 470, 510.0 um2
     - 4,080, 472, 515.6 um2
     -
     -
   * - Reverse cells, flops, area
     - 4,333, 1,117, 617.4 um2
     - 4,430, 1,117, 631.2 um2
     -
     -

The per-pair structure of e92a346 read 681.9 ps (synthesis) and 846.2 ps (placed) at ``forward_record``, with
6,105 tracker cells and 636 flops.

Two placements of the same logic differ by up to 60 ps on a path, so the placed figures for the forward record and
the results do not show a gain. The clear gains are the 64 reverse record endpoints, which leave the loop (791.9 to
504.5 ps placed), and the write enables. The reverse adjust now starts at ``forward_record`` and
``reverse_take_forward`` (64 select loads), which costs it 12.5 ps placed and leaves it 104.6 ps of slack in that
look.

The old and new tracker and reverse path were simulated side by side (Icarus, behavioural bank model) over 120,000
random cycles for each of the two tracker versions, with 16 flows across all eight banks, sequence numbers around P
and 2^30 away, SYNs, rejected sites, steps and core resets. Results, reverse records and rev_out matched in every
cycle, with about 2,000 reverse reads from the loop, 4,600 from the forwarded record and 540 from the written record
per run.

``signoff run --only lock,design,bench,mutants,coverage`` on e3fae4a: design 14 of 14, bench 15 of 15, mutants 28
of 30 and 20 of 20 (main's two survivors, in tpr_ingress and tpr_egress), coverage 100% of 1,317 lines and 521
branches. The same run on e92a346 gave the same results (1,326 lines and 523 branches). The no-mutant harness run of ``+test=power_up_reset`` passed. The lock check was not applicable in
that working copy. The bench figures equal main's (563.26 Gb/s, 0.958 beats a cycle in
the mixed run, fwd_in_tready low for 15 cycles), and the back-to-back run reports a reverse latency of 5 cycles for
another bank and 5 to 6 for the same bank.

Not checked
-----------

- The block's own placement with this RTL. How much of R10b's -184.0 ps was the reverse record and the write enables
  is not known, since R10b's path report was not at hand. The bank-to-adjust wire of the loop is unchanged, and on
  R10b's figures it may still fail by part of that margin.
- The endpoint count of the group after the change. From the RTL it is the 64 forwarded record bits, the result
  registers and ``write_changed``, against 157 before. The figure of 87 in e92a346's message is that count from the
  RTL, not from a report.
- ``sweep_active`` to the banks (R9: 98 endpoints, -225.2 ps) was not touched.
- ``make xprop`` and ``make reverse-latency`` were not run.

Placement of the block
----------------------

Run R14 placed the block with this RTL (record R12_R13_R14): the u_tracker group fell from 157 endpoints at -108.2 ps
(R13, the RTL before this change and E7) to 38 endpoints at -42.1 ps, the bank read data through the tag compare to
the forward record.
