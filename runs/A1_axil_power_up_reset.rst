A1: AXI4-Lite reset at power-up
===============================

The whole sign-off on R9 failed gatesim with seed3 in every test, on the final netlist of the base:

.. code-block:: text

   BENCH FAIL: AXI4-Lite B valid without an accepted write (cycle 18, axil_reset)
   SIGNOFF reset 5.191 15.907

Cause
-----

We rebuilt sign-off's gate-level simulation from the command file beside its log (the same flattened netlist,
Verilator options and run arguments ``+test=axil_reset +period_ns=0.909 +verilator+rand+reset+2
+verilator+seed+3``), with the RTL and testbench of 0de8f8e and one extra module bound into omolon_tpr that prints
the AXI4-Lite reset and handshake nets at every core edge. The run fails exactly as in sign-off. The netlist's SDFH
flops store their inverted value, and the table gives the true register values.

.. list-table:: Seed3, both resets asserted until about 10.3 ns
   :header-rows: 1
   :widths: 22 14 14 14 12 12 12

   * - Core edges
     - axil_reset_stage_reg
     - axil_reset_reg
     - bvalid_reg, awready_reg
     - axil_bvalid
     - axil_awready
     - axil_rvalid
   * - 1 to 15 (reset window, no clk_axil edge)
     - 0
     - 0
     - 1, 1
     - 1
     - 1
     - 0
   * - after the first clk_axil edge (14.09 ns)
     - 1
     - 0
     - 1, 0
     - 1
     - 0
     - 1

clk_axil had no edge from time zero to 14.09 ns, because the divider is held at 0 while both resets are asserted.
axil_reset_stage_reg and axil_reset_reg therefore kept their power-up values (0) for the whole window, and every
handshake flop behind them kept its own. The first clk_axil edge after the release loaded the stage with 1 but
axil_reset with the old 0, so the handshake flops were not reset and axil_bvalid and axil_rvalid were high from
then on. The testbench judges the AXI4-Lite outputs once it knows the clk_axil phase, and failed at cycle 18.

Seed 1 passes by chance. Its clock gate latch powered up open and passed one clk_axil edge at 0.45 ns, which loaded
axil_reset_stage_reg with 1, so the first edge after the release asserted axil_reset. Its axil_bvalid and
axil_rvalid were nonetheless high through the whole reset window. No clock-tree race is involved, since the failure
follows from the power-up values alone.

The own four-state check missed the fault for two reasons. It judged the AXI4-Lite outputs only from the first
rise of clkdiv_phase. Its gate latch started unknown and passed an X edge at the first clock, which Icarus runs as a
rising edge, and that edge loaded the stage flop with 1.

Check
-----

xprop now judges the AXI4-Lite outputs from the first edge after both resets fall at power-up, requires their
readies and valids to be low in every AXI4-Lite reset, runs a second time with the gate latch closed at power-up
(``+gate_closed``), and adds a reset of both domains from a known state. On the RTL of 0de8f8e (commit efbadf2):

.. code-block:: text

   xprop: axil_bvalid is unknown at 15.0 ns, in the power-up reset
   xprop: AXI4-Lite awready wready bvalid arready rvalid are xxxxx at 25.0 ns, in an AXI4-Lite reset
   xprop: axil_bvalid is unknown at 205.0 ns, 0.5 cycles after the last release
   xprop: first clk_axil cycle at 245.0 ns, 4.5 cycles after the release
   FAIL xprop: control outputs X or Z in 23 of 1003 sampled cycles
   xprop: clk_axil gate latch starts closed
   FAIL xprop: control outputs X or Z in 25 of 1003 sampled cycles

Fix
---

We kept clk_axil stopped while both resets are asserted. A divider that runs through the reset needs a toggle flop
with a known start, which the scan flops cannot have without an asynchronous reset. A gate held open at the core
rate in reset would clock the AXI4-Lite synchronizer's release and the edges after it at the core rate, which the
timing of clk_axil does not cover, and would let the AXI4-Lite domain leave reset before the core domain.

Instead, the AXI4-Lite ready and valid outputs are also gated with the AXI4-Lite synchronizer's output, which is
asserted as soon as axil_aresetn falls and needs no clock. The commit and register-write strobes into the core are
gated with a core-domain flop copy of it (axil_strobe_hold_reg), so that the asynchronous assertion never reaches a
core register within a cycle and a commit stays whole or absent. After the release the synchronizer stays asserted
until the second clk_axil edge, axil_reset is asserted from that edge, and the handshake flops take their reset
values at the third, while axil_reset is still asserted. In scan_mode the synchronizer output is bypassed to the
inactive level, so the gating is transparent in test.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - 0de8f8e RTL with the new xprop
     - This change
   * - ``make xprop``, gate latch unknown
     - FAIL, 23 of 1003 samples unknown
     - PASS, 18 controls known in 1003 samples
   * - ``make xprop``, gate latch closed
     - FAIL, 25 of 1003 samples unknown
     - PASS, 18 controls known in 1003 samples
   * - ``make xprop-broken``
     - refused
     - refused (1,590 of 1,633 samples unknown)
   * - ``signoff --only lock,design,bench``
     - pass (sign-off on R9)
     - pass, all ten runs

Not checked
-----------

- Gate level. The fix is in the RTL only. The netlist of R9 still carries the fault, and gatesim needs a new
  synthesis and layout to show the fix.
- Timing of the new paths: the synchronizer output to the five AXI4-Lite ready and valid ports, and
  axil_strobe_hold_reg into the string store and counters. Both are short, but no placement has been timed with them.
  The assertion through the synchronizer's asynchronous clear is a path from axil_aresetn to the outputs that only
  ever lowers them.
- Mutants and coverage of the new gating are in the run of the whole change (A2).
