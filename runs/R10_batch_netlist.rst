R10: the batch's netlist through the flow
==========================================

R10 is the first run of the batch's RTL (313cff2, 118,019 synthesized cells) through the full flow, with the locked
outline (die 68,259.6 um2, starting utilization 51.9%), the egress guide sized from the egress cell area and the
fitted layer values of run X1. R10 ran with the flow of 5f0b6e5, R10b with that of 6aafee7. Both placed on six
threads, the tree on twelve.

Timing-driven weights on scan paths
-----------------------------------

The first timing-driven pass of global placement reported a worst slack of -177 ns::

    [INFO GPL-0106] Timing-driven: worst slack -1.7673837e-07

That is scan_en unbuffered, 31,039 loads on one net, which the placement keeps out of repair because its own tree
replaces the buffers afterwards. The timer still timed it at 50% of the period, so the net weights went to the scan
enable paths. From 5f0b6e5 the paths from scan_en are a false path for global placement only, and timed again once
the scan enable tree is built. The worst slack inside global placement then read -909 ps.

R10's placement still ended at -674.1 ps and -2,299 ns of TNS, with these groups at the top (placed_path_groups.txt)::

    scan_mode -> axil_arready                        -674.1          1
    u_tracker -> u_tracker                           -381.1        157
    fwd_out_tready -> u_egress                       -333.3        380
    u_egress -> u_egress                             -321.8        185
    scan_en -> u_egress                              -166.6      15713
    scan_en -> u_desc_queue                          -138.1       4647

The flow's SDC gives scan_en and scan_mode 50% of the period up to the tree, and the scan port constraints (3 ns of
the shift period against the core period) only from the tree on. Sign-off holds both ports by case analysis in
every mode. With the reset change of run A1, scan_mode reaches the AXI4-Lite readies and valids through the reset
bypass, so that path and 31,000 scan_en endpoints took the placement's repair. From 6aafee7 the placement reads
``constraints/scan_ports.sdc`` as the later stages do (run R10b).

.. list-table::
   :header-rows: 1

   * - Placement, 909 ps, slow corner, estimate
     - R9 (R9's RTL)
     - R10
     - R10b
   * - worst slack
     - -88.2 ps
     - -674.1 ps
     - -184.0 ps
   * - TNS
     - -198.3 ns
     - -2,299.3 ns (-153.2 ns without the scan ports)
     - -45.9 ns
   * - failing groups
     - 15
     - 20
     - 2: u_tracker to u_tracker (-184.0 ps, 157), fwd_out_tready to u_egress (-114.3 ps, 365)
   * - instances
     - 115,352
     - 131,655
     - 130,243
   * - wall time of placement
     - about 25 min
     - 75 min
     - 68 min

The two groups left after R10b are structural. The tracker path runs from a bank's read data through the tag compare
to loop_bank_select and the forward and reverse records, with two long wires between the banks (205 and 187 ps).
The fwd_out_tready path enters with 40% of the period as input delay and then passes about nine gate levels before it
fans out to read_select_reg and the other registers of E5's read-cycle selects. Both are RTL work, and neither
was in R9's placement at this size (-88.2 and -12.8 ps).

Each timing-driven pass spends about 35 minutes in repair_design. Stack samples show repairNet rebuilding Steiner
trees and delays, and the nets it repairs are not found yet. R9's placement took about 25 minutes.

Tree and hold (R10)
-------------------

On R10's placement the tree gave a clk_core register mean of 788.7 ps at the slow corner (clk_axil 784.0 ps), with 7
gates outside 40 ps of the mean after the balance step (tree_balance.txt). Repair after the tree went from -435.4 to
-317.8 ps. The scan chains were re-stitched by leaf (leaf-to-leaf hops 27,499 to 8,131), and the hold stage added
7,447 scan input delay cells and 13,041 hold cells (4,930 of them in u_egress, 292 on SRAM inputs, none in the tracker
loop), 20,488 in all against the aim of 8,000.

Global route (R10)
------------------

The route stage stopped in the global router::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (326, 241) usage=3414 limit=3300

The gcells are 0.57 um, so that edge lies at about (186, 137) um, in the egress band where R9's deck markers were.
The congestion report written before the stop lists 10,993 congested gcells, most between x = 160 and 260 um and y =
40 and 160 um, with the egress entry registers' gated clock nets among the sources. The batch's netlist (E6's 169
metadata entries, about 10,700 cells, and 20,488 hold and delay cells) does not route in this outline with this
placement. R10 did not reach detailed routing, and no figure of it is a sign-off figure.

Tree (R10b)
-----------

On R10b's placement the tree builder left the clk_core registers at a mean of 787.2 ps at the slow corner (placement
estimate) with 73 clock gates more than 40 ps from it. After the balance step the mean was 785.9 ps for clk_core and
804.7 ps for clk_axil, with 2 gates outside 40 ps. Setup repair after the tree started from -255.5 ps. The hold and
route stages of R10b, and run R11r (R10b's flow with ``-routability_driven`` on the timing-driven pass, to judge the
egress band), were running when the machine was replaced, and their results were lost with the build folders. The
batch's netlist was placed again from an empty build folder in run R12.

Not checked
-----------

- R10b's hold and global route, and whether routability-driven placement relieves the band (both taken up in R12).
- Why each timing-driven repair takes 35 minutes.
- The -909 ps worst slack that global placement reports in R10b, which matches no path in the placed database.
