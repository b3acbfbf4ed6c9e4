# OMOLON-TPR

OMOLON-TPR is the TCP payload rewrite slice of an application-delivery controller, one block per 400GbE port, in
ASAP7. It replaces matched byte ranges of TCP payloads with strings from its own table, renumbers each flow's sequence
and acknowledgment numbers, and recomputes the checksums, at one 64-byte beat per cycle. It is one flat block with 14
SRAM macros, to be closed at 1.10 GHz (909 ps) and then raised to 1.14 GHz by a timing ECO on the routed database.

![Placed layout of run P4](doc/placed.png)

**Not signed off.** The design has been taken through placement and a first clock tree (run C1, not repaired). No
repaired tree, detailed route, GDS or whole sign-off run exists yet, so no figure below comes from extracted
parasitics. The RTL is not frozen.

## Targets and measured results

The figures come from commit f113eea (run P4, `.ci/run` on a clean clone) unless a row names another run. The run
table in runs/ has them all, with a record of each.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, workload, fwd_out always ready | at least 563.0 Gb/s | 563.26 Gb/s | bench `+test=workload` | met |
| Testbench, ten runs | all pass | all pass | `signoff --only bench` | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | bars met, 2 survivors | `signoff --only mutants`, B1 | met, survivors listed |
| Synthesized cells | at most 144,000 | 104,877 | S4 | met |
| Placed instances | about 48,000 planned | 114,327 (107,047 without taps) | P4 | 2.4 times the plan |
| Worst setup slack, slow corner, placed, 909 ps | at least -45 ps | -27.7 ps (TNS -3.4 ns, all on scan_en) | P4 | met |
| Scan chains | 16, within 5% | 16 of 1,562 to 1,563 flops | P4 | met |
| Global route overflow, M2 to M7 | none | 0, 32.9% usage | G4 | met |
| Static IR drop, floorplan grid | at most 3.0% | 4.73% (estimate) | IR1 | open |
| SLVT share of cells | at most 32% | 26.9% synthesized, 21.3% placed | S4, P4 | met |
| Coverage, lines and branches | at least 90% each | 99.4% and 99.0% | `signoff --only coverage` at 4a7333f | met |
| Reverse path latency without contention | at most 6 cycles | 5 cycles | `make reverse-latency` at 4a7333f | met |
| Control outputs known after reset (Icarus) | none unknown | none unknown | `make xprop` at 4a7333f | met |
| Scan shift through every chain | all 16 shift | all 16 shift (placed netlist) | `make scan-shift SCAN_DB=build/flow/placed.odb` | met on P4 |
| North pin order file | generated from layout | doc/north_pin_order.txt | `make pin-order DB=build/flow/placed.odb` | met on P4 |
| Endpoints failing at 877 ps | reported | 15,303, WNS -43.7 ps (ideal clocks) | `make endpoints-877 DB=build/flow/placed.odb` | reported |
| Clock tree, register skew | per specification | 240 ps at slow, before repair | C1 | open |
| Worst setup slack after the tree, 909 ps | at least 0 | -549.5 ps, before repair | C1 | open |
| Routing, DRC, LVS, antennas, power, IR at layout | per specification | not reached (R1 stopped in global route) | R1 | open |

The placed SLVT share was counted by a one-off query of the placed database (standard cells, taps and macros left
out). The project's own SLVT script comes with the first full pass.

## Closed and open

Closed at this commit:

- The specification, the ports and registers description, the review table and the integration notes (doc/).
- Full RTL of every unit at MERGE_UNITS = 1, with a reference model and a self-checking testbench of ten runs. All
  pass under `signoff run --only lock,design,bench,mutants`, which CI runs.
- Murphi models of the tracker's messages and pipeline (`make model`, outside CI), both passing.
- The flow from synthesis through placement: floorplan with the macros by query, pins, power grid, scan swap,
  timing-driven placement, scan stitching into 16 chains, repair and detailed placement, with a floorplan and scan
  check that refuses a database with a rotated macro. `signoff run --early` passes on the placed database.

Open:

- Placed setup slack is -27.7 ps, inside the trial target but not closed: 956 endpoints, all reached from scan_en,
  which the flow times at the functional budget (specification, Port budgets).
- Static IR drop of the floorplanned grid reads 4.73% against 3.0% (run IR1). The tool gave no usable result with the
  SRAMs on the net, so their power is put on nearby taps, which overstates the drop beside them.
- The block is 2.4 times the planned 48,000 placed instances. Synthesis is within the specification's bar.
- The egress keeps metadata for 96 segments, so one beat per cycle holds only while no more than 91 one-beat
  segments follow a 160-beat rewritten segment (specification, Rates). The requirement asks for any mix.
- The pipeline Murphi model describes the tracker loop without the write-behind register added for timing.
- Two mutant survivors remain, one unreachable threshold and one enable whose extra load writes the same value
  (run record B1).
- The first clock tree (run C1) is unusable as built: the tree builder put 525 ps of delay buffers in front of the
  AXI4-Lite clock gate, and register arrivals in clk_core spread over 240 ps, so setup reads -549 ps and hold
  -827 ps before repair. The first route attempt on it (R1) stopped in global routing with GRT-0228. Hold repair,
  detailed routing, antennas, fill, GDS, the whole sign-off run and `make signoff` to the end have not run.
- The own scripts ran only on the placed database and the unrepaired tree. The scan shift simulation uses the
  kit's RVT Verilog models under LVT and SLVT names in Icarus, since Verilator mis-orders the kit's flop primitives.
  The four-state simulation checks the AXI4-Lite outputs only from the eighth clk_axil edge after reset, because the
  AXI4-Lite clock is gated off while reset is held and those outputs are unknown until then. Its stimulus is light
  (one-beat pass-through segments only). The fast-corner clk_axil figures of `make clock-figures` are wrong by
  about 400 ps (the generated clock's source latency is taken from the slow corner).
- CI takes about 31 minutes (run P4), most of it placement, against an aim of 20.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`, by default /opt/orfs/flow); Yosys with read_slang; Verilator; KLayout for the layout picture; and
Debian's rumur for `make model`.

## Test command

`make ci`, which `.ci/run` calls. It runs `signoff run signoff/omolon_tpr.toml --only lock,design,bench,mutants,coverage`,
then the flow from synthesis through placement, which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal placement or an open supply pin, then the floorplan and scan check on the placed database and on
a copy that it must refuse, and `signoff run --early` on the placed database.

## Building

| Command | Does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner, and cells per unit in build/flow/reports/synth_units.txt |
| `make floorplan` | outline, macros, pins and power grid |
| `make place` | scan swap, placement, scan chains, repair, detailed placement and the layout picture |
| `make groute` | global route estimate of the placed design |
| `make cts` | clock tree, SDC read again with the tree, setup and hold repair at both corners |
| `make route` | global and detailed routing on M1 to M7, antennas and fill |
| `make gds` | the GDS, streamed by the flow with the platform's layer map |
| `make signoff` | everything above to GDS, the whole `signoff run`, and the own checks listed below |
| `make scan-shift xprop reverse-latency` | own simulations: scan shift through every chain of a database's netlist, four-state reset check, reverse latency |
| `make slvt-share pin-order endpoints-877 clock-figures` | own layout figures of a database (`DB=`), including the north pin order file |
| `make <check>-broken` | each own check on a bad input, which it must refuse |
| `make ir` | static IR drop of the floorplanned grid |
| `make model` | the two Murphi models |
| `make ci` | the CI checks above |

build/ holds every database and report. A stage is redone when the content of its sources changes. doc/placed.png
is generated by flow/layout_image.py from the placed DEF.
