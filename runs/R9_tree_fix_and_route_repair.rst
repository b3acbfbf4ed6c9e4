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
