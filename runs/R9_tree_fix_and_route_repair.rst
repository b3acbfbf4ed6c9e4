R9: base with the clock-pin fix and slew repair after global routing
====================================================================

R8's sign-off found a clock gate whose CLK the tree builder had left on no net (512 registers unclocked) and 3,432
slew misses that the route stage did not repair. Run R9 takes R8's placement (placed.odb, copied) through the flow
of commits f48cc7c (tree stage: a clock pin that loses its net in the tree builder goes on the nearest leaf of its
old net) and a71950e (``GRT_REPAIR = 1``: repair_design after global routing), in a scratch clone with its own
build folder, to the GDS, and then through ``make signoff`` from the project's folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - R9
     - R8, for comparison
   * - tree: clock pins left on no net by the tree builder
     - 1 (u_desc_queue/slot[2].u_string_gate/u_icg CLK, was on clk), hung on clknet_leaf_147_clk
       (reports/cts_orphan_clock_pins.txt)
     - 1, left so
   * - tree balance
     - seven moves, u_reverse/u_input_gate at +48.8 ps
     - the same
   * - setup after the tree's repair (cts_timing.txt)
     - -186.5 ps, TNS -99.4 ns
     - -186.5 ps, TNS -147.6 ns
   * - hold stage, fast corner alone
     - 4,447 failing before, 2 after; 18,711 hold cells, none in the tracker loop; 12,177 scan-input delay cells
     - 4,443 before, 2 after; 17,513 hold cells; 11,334 scan-input delay cells
   * - global route, five passes
     - 9 min 13 s, 45 overflows, 31.47% usage, 1,942,602 um; setup -318.4 ps, TNS -206.3 ns
     - 11 min 29 s, 34 overflows, 1,952,572 um; -403.0 ps, TNS -271.1 ns
   * - repair_design after global routing
     - 1,460 lines of slew and capacitance misses before, 71 after; setup -318.4 ps, TNS -184.8 ns
     - not run
   * - detailed route, one pass on 12 threads
     - 90,208 violations, 1,677,036 um, peak 47.8 GB; 1 h 40 min elapsed, of which about 24 minutes paused while
       R8's sign-off needed the memory, and some swap in use
     - 91,395 violations, 1,678,040 um, 1 h 10 min
   * - fill, GDS
     - 184,370 fill cells; final.odb at 06:27, GDS at 06:28 (UTC)
     - 185,000 fill cells

Whole sign-off
--------------

``make signoff`` from the project's folder (configuration and pending rows of commit e40fa93, which still carried
R8's rows) ran the whole ``signoff run -j 12 --record`` on R9's final.odb and GDS from 06:29 (UTC); it ended after
5,119 s and wrote runs/signoff.csv. Its verdict line::

    SIGNOFF FAIL omolon_tpr (not signed off): 14 passed; failed: equiv, rtl, structure, crossings, power, ir,
    constrained; open: gatesim, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

equiv, rtl, structure, crossings, constrained and power failed only on R8's pending rows, under which nothing fails
any more ("remove the row"): the reconnected clock pin cleared the 512 unclocked registers and the 1,512
unconstrained register inputs that followed from them. signoff/pending now carries R9's figures:

.. list-table::
   :header-rows: 1

   * - Group
     - R9
     - R8
   * - setup, slow corner (extracted)
     - -425.4 ps, 3,767 of 52,886 endpoints, TNS -264.9 ns; typical -142.2 ps; fast met
     - -548.9 ps, 3,920 endpoints, TNS -359.9 ns; fast -85.5 ps
   * - hold
     - -49.6 ps slow (541), -35.3 ps fast (902 endpoints), scan inputs
     - -45.9 ps slow, -32.6 ps fast (892)
   * - slew, slow corner
     - 1,322 pins, worst 0.515 ns
     - 3,432 pins, worst 0.623 ns
   * - clocks
     - port skew 59.1 ps (149 registers over 45.45); 758 clock pins over 60 ps at the typical corner, worst 114.1
     - 60.0 ps (211); 795, worst 103.6
   * - gatesim
     - every test fails with seed3 only: AXI4-Lite B valid without an accepted write at cycle 18, right after the
       reset window; seeds 1, 2 and ones pass. Not traced; a race of clock-tree depths in the zero-delay netlist
       simulation is suspected, not shown
     - every test failed at the TCP checksum (unclocked string bytes)
   * - power
     - 167.59 mW on the workload
     - not computed
   * - ir
     - 4.09% on VDD (28.7 mV at tracker bank 3), 3.68% on VSS (at tracker bank 5), against 3%
     - not computed
   * - drc, lvs, routing
     - 3,275 deck markers over 19 rules; 3,931 LVS shorts; 13,467 routing shorts, no open
     - 3,293 over 18; 3,927; 13,719

Own checks after the sign-off (``make signoff``, reports in build/flow/reports/own/):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R9
   * - scan-shift
     - pass: 24,997 scan flops on 16 chains of 1,562 to 1,563 traced through the HB delay cells, and all 16 chains
       shifted 256 bits each over 1,819 edges. The broken twin, run by hand on R8's final.odb with the new trace,
       was refused (11 of 16 chains shifted wrongly), as it must be
   * - xprop, reverse-latency
     - pass: 18 control outputs known in all 699 sampled cycles; worst reverse latency 5 cycles, limit 6
   * - slvt-share, pin-order
     - pass: 17.89% of 131,416 standard cells; 1,450 north pins
   * - endpoints-877, with sign-off's SPEF
     - 4,178 endpoints fail at 877 ps, WNS -457.4 ps, TNS -389.0 ns; at 909 ps 3,770, WNS -425.4 ps, which agrees
       with sign-off's -425.4 ps and 3,767 endpoints
   * - clock-figures, with sign-off's SPEF
     - clk_core registers at the slow corner: insertion 571.3 to 702.5 ps (mean 636.2, spread 131.3 ps); fast 377.4
       to 449.5 ps (72.1 ps); clk_axil 618.1 to 641.6 ps slow; SRAM clock pins 518.2 to 649.5 ps slow; utilization
       45.8% of the free area. ``make signoff`` then ended with status 1, as the sign-off fails
