R12, R13, R14: placement of the batch's netlist, the scan enable loads and routability
=====================================================================================

The build folders of R10 and R10b were lost with the machine, so the batch's netlist was placed again from empty
folders. R12 ran the flow of 4fda083 unchanged, as the reference. R13 ran the same RTL with two placement changes,
which landed in dac6cbc. R14 runs dac6cbc with the last RTL of the batch (the egress ready of run E7, the tracker and
reverse changes of run M2 and the bench fix of run B3). All three placed on six threads.

Placement time
--------------

R12's placement took 126 minutes, and most of it went into the repair inside the timing-driven passes of global
placement. Stack samples of the running placer (gdb, five samples over a minute) were all in the same place::

    pdr::primDijkstra
    stt::SteinerTreeBuilder::makeSteinerTree
    est::EstimateParasitics::estimateWireParasiticSteiner
    est::EstimateParasitics::updateParasitics
    rsz::RepairDesign::repairNet
    rsz::Resizer::findResizeSlacks
    gpl::TimingBase::executeTimingDriven

and the others in ``reduceElmoreDfs`` and in the input driver delay of a port. The scan flops are swapped in before
placement, so scan_en drives 32,975 scan inputs and clock gate test enables on one net, which the placement leaves
unbuffered because its own tree is built later. Each flop that the repair resized changed a load on that net, and
the estimate then rebuilt its Steiner tree of 32,975 pins and the timer reduced it again.

From dac6cbc those loads are taken off scan_en for global placement and put back before the scan enable tree is
built. R13's global placement, with the routability passes added, took 41 minutes, and the whole stage 41 minutes
against R12's 126.

Routability
-----------

R10's global route stopped in the egress band (GRT-0228, an edge used 3,414 times against 3,300). R13 adds
``-routability_driven`` to the timing-driven global placement. The placer's own estimate of congestion fell over its
14 routability iterations::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.4027     (iteration 1)
    [INFO GPL-0056] Minimum observed routing congestion: 1.2106
    [INFO GPL-1012] Total routability artificial inflation: 793.99 (+3.24%)

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement, 909 ps, slow corner, estimate
     - R10b (313cff2 RTL)
     - R12 (4fda083)
     - R13 (4fda083 RTL, dac6cbc's placement)
     - R14 (dac6cbc)
   * - worst slack
     - -184.0 ps
     - -100.9 ps
     - -137.4 ps
     - -42.1 ps
   * - TNS
     - -45.9 ns
     - -33.2 ns
     - -48.5 ns
     - -0.6 ns
   * - failing groups
     - u_tracker (157), fwd_out_tready to u_egress (365)
     - fwd_out_tready to u_egress (-100.9 ps, 391), u_tracker (-97.6 ps, 155)
     - fwd_out_tready to u_egress (-137.4 ps, 397), u_tracker (-108.2 ps, 157)
     - u_tracker (-42.1 ps, 38)
   * - instances
     - 130,243
     - 126,542
     - 126,679
     - 127,093
   * - wall time
     - 68 min
     - 126 min
     - 41 min
     - 38 min

The merge groups of R9 (string slot to the residue bytes, the lane registers and the checksum ready to the byte
gates) are gone from the placed reports since run M1. What is left in R12 and R13 is the two groups that E7 and M2
address. With both in R14, the fwd_out_tready group is gone and the tracker loop keeps 38 endpoints at -42.1 ps
(the bank read data through the tag compare to the forward record, which the one-cycle loop has to carry). R14
synthesized to 115,802 cells and starts at 52.1% utilization; its tree builder left a register mean of 800.5 ps with
145 gates outside 40 ps. The routability passes cost R13 about 36 ps of worst slack against R12, within the spread of two
placements of this netlist that we have seen (up to about 60 ps on a path).

Global route of the placed databases
------------------------------------

Each placed database was routed globally with the route stage's settings (adjustment 0.15 on M2 to M7, five
congestion iterations, signals on M2 to M7, clocks on M4 to M7), before the tree and the hold cells, on three
threads. Each took about 240 s. R14's final congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1423884        546867           38.41%             0 /  0 /  0
    M3             1947660        790022           40.56%             0 /  0 /  0
    M4             1532075        597318           38.99%             1 /  0 /  7
    M5             1684580        406627           24.14%             0 /  0 /  0
    M6             1266387        345819           27.31%             1 /  0 /  2
    M7             1128614         81992            7.26%             0 /  0 /  0
    Total          8983200       2768645           30.82%             2 /  0 /  9

.. list-table::
   :header-rows: 1

   * - Placed database
     - Overflow after five iterations
     - Wirelength
   * - R12 (no routability passes)
     - 14
     - 1,891,961 um
   * - R13 (routability passes)
     - 6
     - 1,884,015 um
   * - R14 (routability passes, E7 and M2)
     - 9
     - 1,880,774 um

The overflows lie in the egress band and at the mouths of the channels between the egress buffers (for example
(211.5, 53.0) and (279.3, 53.0) um, macro pin nets of u_buffer2 and u_buffer3). The placed netlist therefore routes
with a handful of overflows. R10's stop on GRT-0228 came after the tree and 20,488 hold and delay cells, which is
where the band has to be judged again (R14's route stage).

Clock tree of R13
-----------------

The tree builder left clk_core's registers at a mean of 817.5 ps at the slow corner (placement estimate, before the
balance step), with 87 clock gates more than 40 ps from it. A full clock path to an ungated merge register shows
where the time goes::

     57.6   57.6 ^ clk (in)
     33.3   90.9 ^ wire19663/Y (BUFx16f_ASAP7_75t_SL)
     83.7  174.6 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
     40.1  214.7 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
     46.6  261.4 ^ clkbuf_1_0_1_clk/Y (BUFx12_ASAP7_75t_L)
     29.3  290.7 ^ delaybuf_158_clk_core/Y (BUFx24_ASAP7_75t_L)
     ...                                           (eight delay buffers, 212 ps)
     25.8  473.4 ^ delaybuf_165_clk_core/Y (BUFx24_ASAP7_75t_L)
     ...
     47.8  712.9 ^ clkbuf_leaf_38_clk/Y (BUFx12_ASAP7_75t_L)
     40.0  753.0 ^ u_merge/unit[0].u_unit/u_payload_rotator/u_shift_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
     34.7  787.7 ^ clkbuf_0_u_merge/unit[0].u_unit/u_payload_rotator/shift_clock/Y (BUFx24_ASAP7_75t_L)
     44.2  831.9 ^ clkbuf_2_1__f_u_merge/unit[0].u_unit/u_payload_rotator/shift_clock/Y (BUFx24_ASAP7_75t_L)

The port and the root take 175 ps before the first branch. Every clock gate is a sink of the top tree, and below it
the builder builds a tree of its own, two to four levels deep (egress patch_clock: 207 ps from the gate to its
leaves). The ungated branches are then padded with chains of delay buffers high in the tree (eight BUFx24, 205 to
212 ps, on the two first-level branches that we traced) to match the deepest gated branch. The insertion is
therefore set by the root, the top tree, the gate and the deepest gated subtree in series, about 830 ps, and the
chains only spread that to the rest. A tree that meets 400 ps needs the gates at the leaves of one shared tree, so
that a gated subtree is one leaf deep (cloned gates, as C3 tried), and a shorter root.

Setup after R14's tree
----------------------

With the tree built, R14's worst slack went to -239.0 ps, and the setup repair after the tree brought it to
-149.4 ps (TNS -25.6 ns, cts_timing.txt). The worst paths are clock gating checks and SRAM inputs, which the tree
clocks ahead of the registers::

    Startpoint: fwd_out_tready (input port clocked by clk_core)
    Endpoint: u_egress/u_patch_gate/u_icg (rising clock gating-check end-point clocked by clk_core)
                          755.8  755.8   clock network delay (propagated)
                          363.6 1119.4 v input external delay
                                1420.1   data arrival time
                          429.4 1338.4   clock network delay (propagated)
                                -149.4   slack (VIOLATED)

The input delay counts from the registers' clock (755.8 ps), while the gate's clock pin sees the clock 326 ps
earlier, ahead of its own subtree. Every enable of a gate with a deep subtree loses that time, so the gate depth of
the tree costs setup as well as insertion. The SRAM clock pins hang on the nearest leaf of the tree that carries
the gates, not of the register tree (cts_macro_clocks.txt: clknet_leaf_*_clk). Timed at the slow corner alone on
R14's cts.odb, they receive the clock 33 to 139 ps ahead of the clk_core register mean of 786.0 ps (egress buffers
646.9 to 729.3 ps, string store 688.6 and 740.8 ps, tracker banks 660.2 to 752.7 ps). That helps their read paths
and costs their input setup (tready to u_buffer3's ce_in, -136.9 ps). The amount is what the tree gives, not a
chosen one.

Gate copies with the stock tree builder (TX1)
---------------------------------------------

On R14's placed database, a scratch copy of flow/cts.tcl cut every clock gate with more than 24 registers (221
gates, up to 678 registers each, the divider's gate left alone) into copies of at most 24 registers, placed at the
centre of their registers and legalized (902 copies), and then ran the same tree builder. We measured both trees the
same way (rising clock arrival at every clk_core register pin, slow corner, placement estimate):

.. list-table::
   :header-rows: 1

   * - Tree on R14's placement
     - min
     - 2nd percentile
     - mean
     - 98th percentile
     - max
     - Clock buffers
   * - Tree builder (R14's cts_tree.odb)
     - 747.4 ps
     - 765.6 ps
     - 800.5 ps
     - 858.0 ps
     - 912.9 ps
     - 5,912
   * - Gate copies of at most 24, then the tree builder
     - 784.3 ps
     - 798.8 ps
     - 838.5 ps
     - 873.6 ps
     - 912.0 ps
     - 6,404

The copies made the tree later, not earlier. The builder still puts two levels of its own under every copy, even
one with 24 registers, and still pads the rest to the deepest branch. In R14's tree the ungated registers hang on a
register tree of their own (clkbuf_regs_0_clk_core) behind 14 delay buffers (360 ps), and a gated branch is
root (172 ps), five levels and a leaf (about 230 ps), the gate (92 to 97 ps on ICGx1) and a subtree of three levels
(about 95 ps). The AXI4-Lite staging gates sit behind the divider's gate, so their registers are two gates deep.
The flow keeps the stock tree; the copies were not taken. A tree that meets the targets has to be built, not
balanced: a root at the die's centre, every gate at leaf level and sized for its load, and no gate behind another
gate on the same clock.

Not checked
-----------

- R13's hold and route stages: R13 was stopped in its tree balance step once R14 had passed it.
- Why global placement's timing-driven passes report a worst slack of exactly -909 ps (GPL-0106) in every run. A
  timing of the scan netlist before placement, with the flow's constraints and no wires, gives +109.1 ps worst.

Layout
------

doc/placed.png is R14's placed database, drawn by flow/layout_image.py. The egress (43,600 cells) fills the band
above its four buffers from x = 108 um to the east edge, and the channels between the buffers stay free of logic.
That band is where R10's global route stopped.
