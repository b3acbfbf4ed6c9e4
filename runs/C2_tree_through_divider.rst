C2: clock tree traced through the divider gate
==============================================

Run C2 rebuilt P4's placement on a new machine (identical figures: WNS -27.7 ps, TNS -3.4 ns) and took it through
``flow/cts.tcl`` at commit bb9eced, with two changes against C1.

- clk_axil, the generated clock on the divider gate's output, is deleted while the tree is built and comes back
  when the SDC is read again. In C1 the tree builder's latency balancing found no timing path to the 631 AXI4-Lite
  registers behind it (CTS-0179 on each) and put 22 delay buffers, about 525 ps, ahead of the gate. With the
  generated clock removed, clk_core is traced through the gate and the warning is gone.
- From the tree on, scan_en and scan_mode are budgeted against the shift period (constraints/scan_ports.sdc). At
  half the core period they failed at every clock gate, whose clock comes 85 to 315 ps ahead of its registers,
  and the worst scan_en gating check (-463 ps) hid every real path. Sign-off holds both ports by case analysis in
  each mode, so this changes no sign-off figure.

Tree-only databases were built side by side on four threads each (C1's settings, and C2's), and read with the
placement estimate at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - C1 settings
     - C2
   * - clk_axil registers, mean arrival
     - 1,250.3 ps
     - 685.7 ps
   * - clk_core gated registers, mean (min to max)
     - 570.0 ps (520.8 to 752.3)
     - 729.0 ps (686.4 to 942.7)
   * - clk_core ungated registers, mean
     - 530.7 ps
     - 696.2 ps
   * - clock gate ahead of its registers, mean (max)
     - 95.7 ps (332.7)
     - 95.6 ps (313.7)
   * - delay buffers inserted
     - 118
     - 161
   * - worst setup slack, scan ports at the shift budget
     - not read
     - -164.7 ps, 693 endpoints, TNS -24.4 ns

Neither ``-delay_buffer_derate 0`` nor ``-balance_levels`` changed the delay buffers in front of the gated
branches: both runs inserted the same 116 as C1's settings, so both options were dropped.

Repair
------

Setup repair on four threads took the slack from -164.7 ps over 693 endpoints to -27.5 ps over 114 endpoints
(TNS -1.1 ns), with 376 cells resized (251 of them Vt swaps), 30 buffers inserted and 4 cells cloned. After
detailed placement the stage reports::

    worst slack max -33.5
    worst slack min -234.4
    tns max -2628.7

Hold repair, run in the same process on twelve threads, found 19,836 endpoints with hold violations (WNS -229.8 ps,
TNS -318.5 ns, placement estimate, both corners) and printed no progress line in the next 64 minutes, so it was
stopped. The database that goes on to routing was made from C2's saved tree by the same script with the hold step
left out, and ``make cts`` now does that in one process (tree on 12 threads, repair on 4). Hold therefore stands
unrepaired in this base and is listed with the sign-off run.

From ``make clock-figures`` on that database (placement estimate, functional mode):

.. code-block:: text

   utilization 40.8% of the free area (specification: about 32% at placement, no limit)
   clock      corner sinks       count    min_ps   mean_ps    max_ps   skew_ps
   clk_axil   slow   register      631     673.0     687.3     693.7      20.7
   clk_core   slow   register    24370     673.4     728.1     948.0     274.6
   clk_core   slow   sram           14     677.5     717.2     777.5         -
   clk_core   fast   register    24370     436.1     481.7     623.2     187.2
   clk_core   fast   sram           14     450.0     490.0     531.5         -

The fast-corner clk_axil row of that script is still wrong (the generated clock takes its source latency from the
slow corner) and is left out.

Where hold fails
----------------

Hold endpoints of the tree-only database, by unit, with slack under -75 ps at the fast corner: ``u_ingress``
input registers 554, write-data inputs of the two ``u_strings`` SRAMs 510 (their 50 ps hold), ``u_reverse`` 514, ``u_tracker`` banks 38, ``u_axil`` read data
33. Of the 14,158 hold endpoints at the fast corner, 8,850 are scan inputs (SI), whose neighbours in a chain sit under
different clock gates. The causes are the tree's skew: the ``u_reverse`` gates sit behind three more delay buffers than the
rest (their registers arrive 150 ps after the mean), two egress end gates arrive 210 ps after it, and the input
registers of the forward port arrive later than the mean clock arrival that their port budget counts from.

Next
----

- Take the delay buffers in front of the late gated branches out by script after the tree, so that every branch
  lands within about 40 ps of the mean, and balance the port registers to the mean.
- Then repair hold, with the remaining buffers kept off the tracker loop, and count them per unit.
