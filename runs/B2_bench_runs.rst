B2: bench runs mixed_segments and power_up_reset
================================================

The bench gets two runs, which brings it to the twelve that sign-off allows, and its reverse and reset checks follow
the specification's new rules for the registered rev_in_ready and for the AXI4-Lite outputs in reset.

- ``mixed_segments`` sends the largest rewritten segment (9,216 bytes grown by the whole step of 1,023, so 144 beats
  in and 160 out) and then 200 one-beat segments back to back, with fwd_out always ready. fwd_in_tready may be low
  only for the growth of the large segment (16 cycles), and fwd_out must carry one beat per cycle from the large
  segment's first beat to the last one-beat segment. Every segment is checked against the model.
- ``power_up_reset`` holds both resets low from time zero with random power-up values
  (``+verilator+rand+reset+2``), releases them in seven orders (axil_aresetn or rst_n first by 20, 3 and 1 cycles,
  and together) with a write and a read presented from the first clk_axil edge after each release, and requires
  every AXI4-Lite ready and valid output to be low at each clk_axil edge while either domain is in reset. Each pair
  must end with OKAY within 19 core cycles of the later release.
- The reverse path may hold at most seven headers at any edge, its latency without contention must be exactly 5
  cycles, and rev_out_ready now also runs in five fixed patterns with a header offered in every cycle.
- The AXI4-Lite outputs are checked low just after each fall of axil_aresetn and at every clk_axil edge from the
  fall on.
- The backpressure run fills the egress with 600 one-beat segments, not 120, so that its older groups meet a full
  buffer whatever the metadata depth.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run or check
     - RTL
     - Result
   * - mixed_segments
     - 1ffb04a, 1474bdc
     - FAIL: 344 beats taken in 433 cycles (0.794 per cycle), tready low in 89 cycles against 16; fwd_out 360
       beats in 360 cycles
   * - mixed_segments
     - working tree with the 169-entry egress (not committed)
     - pass: 344 beats in 359 cycles (0.958 per cycle), tready low in 15 cycles
   * - power_up_reset, seed 7
     - efbadf2
     - FAIL: handshake outputs 00110 at a clk_axil edge in reset at power-up (5 of 24 seeds fail)
   * - power_up_reset, seed 7
     - 1ffb04a, 1474bdc
     - pass, 17 clk_axil edges in reset judged
   * - PB3, headers held with rev_out held off
     - 1ffb04a / 874d480
     - 6 / 7, within the seven allowed
   * - Coverage, without mixed_segments
     - 2dde0a9, bench of 26be82f
     - 1,288 of 1,288 lines, 508 of 508 branches
   * - Mutants, without mixed_segments
     - 2dde0a9, bench of 26be82f
     - 28 of 30 and 20 of 20, the same two survivors as B1

The failing line of mixed_segments on the committed RTL:

.. code-block:: text

   [mixed_segments] fwd_in: 344 beats taken in 433 cycles, 0.794 beats per cycle; tready low in 89 cycles
   (growth allows 16), at +9 +11 +13 +15 +17 +19 +21 +23 +25 +27 +29 +31 +33 +35 +37 +264..+337
   BENCH FAIL: fwd_in_tready low in 89 cycles behind a 160-beat rewritten segment, its growth allows 16

The 15 single cycles are the growth. The 74-cycle block starts once 96 metadata entries are in use behind the large
segment, as the specification's Rates section predicts for more than 91 one-beat segments. With 85 one-beat segments
the run passes on the same RTL.

Survivor 27 on the 169-entry egress
-----------------------------------

The sign-off mutant run on c103065 leaves one survivor that is new with the 169-entry egress:

.. code-block:: text

   survivor 27 (all): rtl/tpr_egress.v:417: u_egress.write_valid_reg stuck at 1 in
   'write_valid_reg & (write_entry_reg == entry)', in the logic of u_egress.entries[56].u_finalize_gate.enable

It is the mutation that B1 kept as survivor 21 at line 389, moved by the deeper buffer. We checked the reasoning
again on the RTL of 313cff2 and found no behaviour at the outputs that it changes, so no bench check can kill it and
the bench is left as it is.

- write_entry_reg and the seven write fields load together, behind the one gate enabled by finalize_valid_reg, and
  write_valid_reg is finalize_valid_reg one cycle later. While write_entry_reg names entry 56 with no write valid,
  the write registers still hold the values of entry 56's own last finalize, and the extra load rewrites the bits
  the entry already holds.
- Finalizes issue in index order (index_step modulo 169), so the next load of the write registers names entry 57, or
  entry 0 after a core reset. Entry 56 cannot be finalized twice in a row.
- The one case that changes state is a core reset at the edge that loads the write registers for entry 56. The
  reset clears write_valid_reg, so the RTL drops that finalize and the mutant writes it into entry 56.
- The reset also clears every entry pointer. The take uses the finalize fields only through entry_patch and
  entry_flags, both gated by take_finalized, and patch_length_reg and the other patch fields reach fwd_out only
  under patch_enable_reg. take_finalized holds for entry 56 only after a valid write for its new allocation, which
  reloads all seven fields. The stale value is therefore overwritten before anything reads it.
- A power-up value of 56 in write_entry_reg loads power-up values into an entry that holds power-up values, and the
  same argument applies.

We applied the mutation by hand to a private copy of tpr_egress.v, with a monitor on entry 56 that counts the
cycles in which the mutant loads without a valid write and how many of those loads change the entry. In a second
private copy, the core_reset run was changed to force the egress reset exactly at the edge that loads entry 56's
write registers, then assert rst_n. That reset reaches the egress two edges ahead of the other units, which the
real synchronizer never does. Neither copy is committed, and sign-off's design check refuses the monitored copy
for its $display, so only the bench items of those runs count.
The sign-off runs were started from 07d1155, whose RTL, bench and design.json are those of c103065.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - RTL
     - Loads without a valid write
     - Result
   * - ``signoff --only lock,design,bench``
     - c103065
     -
     - PASS, 15 of 15 bench items
   * - all twelve bench runs, mutant
     - c103065 with the mutation
     - 651 in eight runs, none changing the entry
     - every run passes
   * - core_reset with the forced reset, mutant
     - c103065 with the mutation
     - 176, one changing the entry
     - pass
   * - core_reset with the forced reset
     - c103065
     - none (176 cycles in which the mutant would load different data)
     - pass
   * - ``signoff --only mutants``
     - c103065
     -
     - PASS in 466 s, the two survivors 0 and 27

With the forced reset the mutant's entry 56 differs from the RTL's, and the core_reset run still passes against the
model on both. This is an argument and a set of runs, not a proof.

What is open
------------

- mixed_segments fails on the committed RTL and stays in the list as a miss. While it fails, sign-off's coverage and
  mutants checks do not run at all, so the figures above come from a scratch copy of design.json without it.
- Coverage and mutants were not run on the bench of 12ed549, nor on the egress change in progress.
- The random power-up values depend on the simulator's seed and on the order of the RTL's variables. Seed 7 showed
  the old handshake fault, but a later RTL change can move it.
- Survivor 27 stays. Only a formal check of the outputs with and without the mutation would close it.
