C1 and R1: first clock tree and first route attempt
===================================================

Run C1 took the placed database of P4 (same netlist, rebuilt on a new machine with identical figures) through
``flow/cts.tcl`` at commit 978eaff. The tree was built from ``clk`` through the 658 clock gates with a BUFx12 tree
under a BUFx24 root, the clock wire estimate set from M5, and the 14 SRAMs (22 clock pins) taken off the net before
the tree and hung on the nearest ungated leaf after it. The database before repair was saved as ``cts_tree.odb``.
Repair was stopped once the first setup round showed the cause below, so no ``cts.odb`` exists.

Timing with propagated clocks, before repair, slow corner for setup and fast corner for hold::

    worst slack max -549.5
    worst slack min -826.9
    tns max -1530774.0
    SETUP clk_core -> clk_core: failing endpoints 25230
    HOLD clk_core -> clk_core: failing endpoints 12189
    SETUP clk_axil -> clk_core: failing endpoints 1194
    HOLD clk_core -> clk_axil: failing endpoints 848

Insertion delay at the register clock pins, from ``make clock-figures DB=build/flow/cts_tree.odb``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Skew (ps)
   * - clk_core
     - slow
     - 24,370
     - 565.8
     - 239.9
   * - clk_core
     - fast
     - 24,370
     - 384.2
     - 174.3
   * - clk_axil
     - slow
     - 631
     - 1,250.3
     - 23.9

The fast-corner clk_axil figures of that script are known to be wrong (the generated clock's source latency is taken
from the slow corner) and are left out.

Cause
-----

The tree builder's latency balancing for clk_core found no timing path to the clk_axil registers (CTS-0179 on
every one of them), and put 22 BUFx24 delay buffers, about 525 ps, in front of the AXI4-Lite clock gate
(``u_clock_reset/u_axil_gate/delaybuf_75`` to ``delaybuf_96``). Every path between clk_axil and clk_core then
carries that skew. Inside clk_core the ungated registers hang on a separate ``clk_regs`` tree behind six delay
buffers, and the gated branches are balanced coarsely, so the register arrivals spread over 240 ps. The clock gates
themselves are clocked about 250 ps ahead of their registers, so every enable path and every scan_en gating check
loses that time (the worst scan_en gating check reads -277 ps).

Next
----

- Build the tree without the tool's latency balancing of the AXI4-Lite gate (remove the delay buffers in front of
  ``u_axil_gate`` by odb after the tree), and balance clk_axil to clk_core by hand.
- Bound skew between gated and ungated branches, or place gates next to their registers, and give the gate enable
  paths the gate's own early clock in repair.
- Only then repair setup and hold at both corners, and count hold buffers per unit (the script does that already).

R1: route attempt without repair
--------------------------------

To find the routing and layout failures early, ``flow/route.tcl`` was run on ``cts_tree.odb`` with no repair, in
a scratch build folder, on 12 threads. Global routing stopped before its first pass::

    [INFO GRT-0019] Found 4936 clock nets.
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (467, 213) usage=3614 limit=3300

The placed design without the tree routed globally with no overflow (G4), so the new usage comes with the clock
nets and their rules. The cause was not diagnosed in this run. No detailed route, GDS or whole sign-off run exists
yet, so DRC, LVS, antennas, extracted timing, power and IR at layout are all still unknown.
