C3: clock tree designed by level, gates cloned to leaves
=======================================================

Run R9's tree came from the tree builder, with the SRAMs hung on it afterwards and the gated branches balanced by a
separate step. The builder put the 594 clock gates on a tree of their own and padded the ungated registers with
chains of up to 13 delay buffers, so clk_core reached its registers 571 to 703 ps after the port at sign-off. Run C3
replaced the builder, in a scratch copy of flow/cts.tcl, with a tree built level by level, without the balance step.

The flow keeps the tree builder and the balance step. The script of this run met none of the tree's targets (at
most 400 ps of insertion, 40 ps of spread, port registers within 45.45 ps of the mean, 60 ps of clock slew), so it
was not taken into flow/cts.tcl; it was tried on scratch copies of R9's placed database only.

Tree
----

- Every register sits on a leaf of at most 20 clock pins. A leaf is driven by a leaf buffer (ungated registers) or
  by a clock gate. A gate with more registers is cloned, one copy a leaf, on the same enable and test enable; the
  original keeps its name and its output net, a copy is named GATE_leafN. On R9's placement 593 gates became 1,485
  leaf gates (827 copies), beside 137 leaf buffers for the 2,617 ungated registers.
- The divider's gate carries clk_axil and is never cloned. Its 64 staging gates and 119 registers get leaves and one
  level of buffers like the rest, and the gate hangs one level above the taps.
- Above the leaves, buffers over at most 8 leaves feed the taps of an H-tree on an 8 x 8 grid of the core (46 taps
  hold leaves), then 14, 4 and one top buffer, and a BUFx24 at the port. 427 buffers in all.
- The SRAM clock pins go on the nearest ungated leaf after the tree is built, as before.
- Each level is then sized for equal arrival at its loads, from the top: every node of a level is tried at each size
  of its kind at once, and keeps the size that lands nearest the 95th percentile of the fastest arrivals. Leaves
  must keep the register clock pins under 75 ps of slew at the slow corner.

Runs
----

All figures are clk_core at the slow corner, placement estimate, from R9's placed.odb.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock wire RC
     - Insertion min / mean / max (ps)
     - Spread (ps)
     - Buffers
   * - R9 (tree builder, balance step, after setup repair), clock figures
     - platform, 51 ohm/um
     - 632.8 / 702.9 / 776.1
     - 143.3 (fast 92.9)
     - tree builder's, 154 of them delay buffers
   * - T1: clusters of 20 with gate copies, plain buffer tree of fanout 8, no sizing, clock figures
     - platform
     - 424.9 / 480.0 / 793.5
     - 368.6 (fast 229.6)
     - 373 and 827 gate copies
   * - H1: the same leaves under the H-tree, no sizing
     - platform
     - 457.7 / 533.1 / 770.7
     - 313.0
     - 427 and 827 gate copies
   * - H2: H-tree, sized (stale parasitics, see below)
     - M5, 19 ohm/um
     - leaf arrivals 392.6 to 482.2 expected by the sizing step
     - about 90
     - 427 and 827 gate copies

Without the delay chains the mean insertion fell from 703 to 480 ps (T1), against the 400 ps asked for. The spread
did not improve. The latest registers in T1 and H1 sit on the leaves that took the SRAM clock pins (slew up to
644 ps, u_egress/complete_index_reg[4]), and the rest spread over about 110 ps (T1, 424.9 to 531.1 ps), from the
unequal wires of the upper levels. In H1 the H-tree's nodes are pushed off the egress SRAMs, so its branches are
no longer equal either: the inputs of level 4 spread over 47 ps before any tap. 310 of the 1,953 registers on
port paths (scan ports left out) were more than 45.45 ps from the mean in H1.

The sizing step of H2 measured each trial without new parasitics: a cell swapped through odb leaves its nets with
no parasitics, so every trial read the wires as free (an arrival of 221.7 ps read 295.6 ps once the nets were
estimated again). Its sizes are therefore wrong. flow/cts.tcl now estimates the parasitics after each trial;
that version was started (run H3) and stopped after its tree step had begun, so it is unmeasured.

Not done
--------

- H2's setup repair was stopped after a few minutes (WNS -438.9 ps at its start, -160.5 ps when stopped), so no
  run reached the hold stage: setup after cts_repair and the hold cell count are not known for any designed tree.
- Clock slew at the typical corner was not measured; the slow-corner figure above is the only one.
- The gated clock nets of the egress band were not buffered on their own; they are split into leaves like every
  other gate.
- Sign-off's equivalence was not run on a netlist with gate copies.
- None of the four targets (insertion 400 ps, spread 40 ps at both corners, port registers within 45.45 ps, clock
  slew 60 ps) is met by a measured tree.
