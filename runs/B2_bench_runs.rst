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

What is open
------------

- mixed_segments fails on the committed RTL and stays in the list as a miss. While it fails, sign-off's coverage and
  mutants checks do not run at all, so the figures above come from a scratch copy of design.json without it.
- Coverage and mutants were not run on the bench of 12ed549, nor on the egress change in progress.
- The random power-up values depend on the simulator's seed and on the order of the RTL's variables. Seed 7 showed
  the old handshake fault, but a later RTL change can move it.
