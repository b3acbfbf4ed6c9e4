T1: balancing the gated branches of the tree
============================================

The tree builder leaves some clock gates' registers far behind the mean arrival of clk_core's registers, and hold
repair then has to put data delay into the paths that end on them, which the slow corner's setup cannot afford
(run H1: -435.5 ps after the hold stage). ``flow/tree_balance.tcl`` now runs on the tree (cts_tree.odb), before
setup repair, with the slow corner alone and the placement estimate.

What the step does
------------------

- Each clock gate's group is the set of registers that its output reaches through buffers only. A gate behind
  another gate (the AXI4-Lite staging gates behind the divider's gate) has a group of its own.
- A group's offset is its mean arrival minus the mean over clk_core's registers. Gates more than 40 ps off are
  taken worst first, for up to six passes, and the arrivals are measured again after every move.
- A late gate loses a buffer ahead of it (``remove_buffers`` by name), if that buffer's delay leaves every gate
  below it within 35 ps. Buffers that drive an SRAM clock pin, or whose removal would leave more than 16 loads on a
  net, are skipped.
- A gate on the ungated tree may have its clock input moved to a tree net within 30 um whose arrival fits.
- A move is kept only if the total excess over 40 ps falls and no gate that was inside ends up more than 5 ps
  outside. Otherwise it is undone, and a removed buffer goes back with ``insert_buffer -buffer_name -net_name``.
- Buffers left without loads are deleted, and the database is legalized.

No delay is added. The moves on this tree: the egress end gate of entry 89 (+183 ps) and the reverse path's output
and spare gates (about +180 ps) moved to earlier leaf nets, four delay buffers ahead of the tracker and string-row
gates and one ahead of the reverse path's input gate removed, and the divider's gate (-54 ps) moved to a later
point on the same tree. The SRAM clock pins stay on the nets where ``flow/cts.tcl`` hung them.

Results
-------

Run on R5's tree (cts_tree.odb of the clean rebuild, 152 delay buffers), each figure read in a fresh session with
the placement estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree
     - Balanced tree
   * - clk_core registers (24,370), slow: mean, min, max, spread
     - 724.0, 681.0, 912.0, 231.0 ps
     - 722.8, 665.1, 798.3, 133.2 ps
   * - clk_axil registers (631), mean
     - 679.3 ps (-44.7 from the clk_core mean)
     - 731.6 ps (+8.8)
   * - gate groups more than 40 ps off (of 659)
     - 63, worst +183.2 ps
     - none, worst +39.1 ps
   * - delay buffers in the tree
     - 152
     - 146
   * - hold at the fast corner alone: failing endpoints, worst
     - 13,351, -175.1 ps
     - 13,198, -116.1 ps
   * - setup at the slow corner: WNS, TNS, failing endpoints
     - -170.0 ps, -28.46 ns, 1,249
     - -166.0 ps, -29.70 ns, 1,286

Setup repair as in ``flow/cts_repair.tcl`` and then the three hold steps (``hold_scan``, ``hold_guard``, ``hold``)
on the balanced tree, compared with the unbalanced tree's repaired database of R5 and with H1:

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 cts.odb (unbalanced)
     - balanced, after setup repair
     - balanced, after the hold stage
     - H1 (C2's tree), after the hold stage
   * - setup at the slow corner: WNS, TNS, failing endpoints
     - -98.4 ps, -2.40 ns, 118
     - -98.1 ps, -3.07 ns, 193
     - -179.3 ps, -8.91 ns, 361
     - -435.5 ps, -107.0 ns, 1,295
   * - hold at the fast corner alone: failing endpoints, worst
     - 13,483, -175.2 ps
     - 13,193, -116.1 ps
     - none, +0.9 ps
     - 2, -9.4 ps
   * - hold cells
     - none
     - none
     - 17,602 (10,785 on scan inputs)
     - 20,792

No hold cell went on a tracker loop net. The worst setup path after the hold stage runs from ``rev_in_flow[0]``
into ``u_reverse/input_bank[0]`` through three HB4xp67 hold cells (82, 86 and 210 ps); before hold repair its
slack was above the guard's 100 ps, so the guard did not hold its nets.

On three threads the balance step took about 4 minutes and gave the same moves when run again, setup repair
16 minutes and the three hold steps 7 minutes. The base now runs the balance step in ``make cts`` and routes from
the hold stage (``HOLD_REPAIR = 1``).

Open
----

- Insertion delay is unchanged (mean 724.0 to 722.8 ps). Removing the root delay-buffer chains on every branch
  at once was not tried.
- The 19 egress start gates stand at +30 to +39 ps, close to the 40 ps bound.
- The balance and hold steps estimate clock wires with the platform's clock wire resistance, while setup repair
  estimates them on M5. Sign-off's extracted arrivals decide.
- The hold stage's guard does not see a path that hold repair makes critical. The rev_in_flow path above is one.
- The hold stage was not run on the unbalanced R5 tree, so the H1 column comes from another tree (C2's).
