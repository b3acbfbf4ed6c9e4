B3: power-up reset race in the testbench
========================================

The bench run ``power_up_reset`` passed in the plain bench, but sign-off's mutant check, which first runs every bench
run on the un-mutated design in its own harness, failed it at some seeds. The harness simulates a flattened Yosys
netlist of the RTL, with a select net for each mutant. We reran its command line from
``mutants/bench0/*.log.cmd`` with ``+verilator+seed+N`` for N from 1 to 30, on the RTL of 4fda083:

.. code-block:: text

   4 BENCH FAIL: awready, wready, bvalid, arready, rvalid 01000 just after power-up, before the first clock edge (cycle 0, power_up_reset)
   15 BENCH FAIL: awready, wready, bvalid, arready, rvalid 00101 just after power-up, before the first clock edge (cycle 0, power_up_reset)
   17 BENCH FAIL: awready, wready, bvalid, arready, rvalid 11100 just after power-up, before the first clock edge (cycle 0, power_up_reset)

Seeds 4, 15, 17, 23 and 28 fail, and the plain bench passes all 30. The failing seeds differ from those seen on
earlier RTL, because the order in which the power-up values are drawn follows the design's variables.

Cause
-----

The bench set both resets high at time zero and low again after ``#0``, so that the synchronizers' asynchronous
clears saw a falling edge. Verilator resumes a ``#0`` inside the same time step, so a net computed from a reset took
the low value without ever having been evaluated high, and no edge was seen on it. In the harness's netlist the
second flop of the AXI4-Lite synchronizer clears on ``axil_aresetn | select[9]``, a net of that kind.

We bound a small probe into the harness build that counts falling edges on that net and prints the synchronizer at
5 ps. Adding the probe alone made every seed pass, since it moves the draw of the power-up values, but it showed the
missed edge directly:

.. code-block:: text

   3 PROBE 5ps: axil_aresetn 0, synchronizer clear 0 (negedges seen 0), stage1 0, stage2 1 | BENCH PASS

No falling edge was seen at any of the 30 seeds, and the second flop kept a power-up 1 at 13 of them. The AXI4-Lite
outputs were then gated only by axil_reset, itself a power-up value while clk_axil is stopped. So this is a race in
the testbench and not an RTL fault. The RTL's synchronizer is cleared directly by the port, which is why the plain
bench always passed.

Fix
---

Both resets now fall 5 ps after time zero, in a time step of their own and well before the first clock edge at
about 0.45 ns. Every net has then been evaluated with the resets high, so the fall is an edge in any simulator
order. No clock edge occurs before the fall, so the design still meets the reset with its power-up values. The run
also fails if the resets are not low before the first clock edge, and the quiet check at 10 ps is unchanged. With the
probe on the fixed bench:

.. code-block:: text

   3 PROBE 8ps: axil_aresetn 0, synchronizer clear 0 (negedges seen 1), stage1 0, stage2 0 | BENCH PASS

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Check
     - RTL
     - Bench of 4fda083
     - Fixed bench
   * - Harness, power_up_reset, seeds 1 to 30
     - 4fda083
     - 25 pass (4, 15, 17, 23, 28 fail)
     - 30 pass
   * - Harness, the same with its second command line (``+verilator+rand+reset+1`` first)
     - 4fda083
     - 25 pass, the same five fail
     - 30 pass
   * - Plain bench, power_up_reset, seeds 1 to 30
     - 4fda083
     - 30 pass
     - 30 pass
   * - Plain bench, power_up_reset, seeds 1 to 30
     - efbadf2
     - 30 fail
     - 30 fail
   * - Sign-off bench
     - 4fda083
     - 15 of 15
     - 15 of 15
   * - Sign-off mutants
     - 4fda083
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Sign-off coverage, lines and branches
     - 4fda083
     - 100%, 100%
     - 100%, 100%

On the RTL of efbadf2, which lacks the AXI4-Lite gating of 1ffb04a, both benches fail at the same cycle with the same
values at every seed. 12 seeds fail at power-up, and 18 at the first mid-run assertion of both resets:

.. code-block:: text

   7 BENCH FAIL: awready, wready, bvalid, arready, rvalid 00110 just after power-up, before the first clock edge (cycle 0, power_up_reset)
   1 BENCH FAIL: awready, wready, bvalid, arready, rvalid 11010 just after both resets fell (cycle 522, power_up_reset)

The mutant draw and its two survivors (0 and 27) are the same before and after.

Not checked
-----------

- Gate-level simulation. Sign-off's gatesim also runs the bench, but no netlist of the current RTL exists.
- Other simulators. The fix removes the dependence on process order, but only Verilator 5.046 was run.
- The harness runs used its netlist of 4fda083 with the mutant select of the no-mutant run (150). They were not
  repeated on other mutant draws (``--seed``).
- Why 18 seeds of efbadf2 pass the power-up part of the run was not traced. On that RTL the outputs are gated by
  axil_reset alone, so a power-up 1 on axil_reset_reg would explain it. Those seeds are still caught in the same run
  by the later assertion of both resets.
- The earlier report that a neutral change in tpr_tracker.v made the default seed fail in the harness was not
  reproduced. Seed 7 passes there on 4fda083 with either bench.
