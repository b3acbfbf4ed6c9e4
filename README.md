# OMOLON-TPR

OMOLON-TPR is the TCP payload rewrite slice of an application-delivery controller, one block per 400GbE port, in
ASAP7. It replaces matched byte ranges of TCP payloads with strings from its own table, renumbers each flow's sequence
and acknowledgment numbers, and recomputes the checksums, at one 64-byte beat per cycle. It is one flat block with 14
SRAM macros, to be closed at 1.10 GHz (909 ps) and then raised to 1.14 GHz by a timing ECO on the routed database.

![Routed layout of run R9 without fill, cells coloured by unit, SRAM macros outlined](doc/routed.png)

**Not signed off.** The base is routed (one detailed-route pass), filled, streamed to GDS and signed off whole
with `--record` (runs/signoff.csv). Run R8 (egress cells fenced north of the egress row for global placement) found
two flow faults: the tree builder had left one clock gate's CLK on no net (512 registers unclocked) and the route
stage had no slew repair after global routing. Run R9 fixes both and is the base at this commit: SIGNOFF FAIL with
setup -425.4 ps and hold -49.6 ps (scan inputs) at the slow corner, 1,322 slew misses, IR drop 4.09% against 3%,
3,275 DRC markers and 13,467 routing shorts left by the one router pass, clock port skew and clock slew in the dense
egress band, and a gate-level simulation that fails with one of its four seeds; every failing item stands in
signoff/pending. The RTL is frozen at 0de8f8e.

## Targets and measured results

The figures come from commit 33bdbda (runs C2 and R2) unless a row names another run or commit;
runs H1 and R3 used the flow of commits 56653f8 and a320890, run R4 that of f4114ab on the netlist of 6a5653b's RTL,
and the sign-off rows marked R4 the configuration of f4114ab; runs R5, T1, R6 and E2 were made at 0311ba9 and
610daf2 on the machine that replaced R4's, run R8 at 51126b0 (flow) and bdc3ee2 (sign-off configuration), run R9 at a71950e (flow) and e40fa93 (sign-off
configuration). The
run table in runs/ has them all, with a record of each.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, workload, fwd_out always ready | at least 563.0 Gb/s | 563.26 Gb/s | bench `+test=workload` at df48085 | met |
| Testbench, ten runs | all pass | all pass | `signoff --only bench` at df48085 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `signoff --only mutants` at df48085 | met, 2 survivors listed (B1) |
| Coverage, lines and branches | at least 90% each | 100% (1,279 of 1,279 lines, 503 of 503 branches), one written exclusion | `signoff --only coverage` at df48085 | met |
| Synthesized cells | at most 144,000 | 104,877 | S4 | met |
| Placed instances | about 48,000 planned | 114,327 (107,047 without taps) | P4, rebuilt in C2 | 2.4 times the plan |
| Worst setup slack, slow corner, placed, 909 ps | at least -45 ps | -27.7 ps (TNS -3.4 ns, all on scan_en) | P4, rebuilt in C2 | met |
| Scan chains | 16, within 5% | 16 of 1,562 to 1,563 flops | P4 | met |
| Scan shift through every chain | all 16 shift | all 16 shift 256 bits through the clock tree | `make scan-shift` on R2's groute.odb | met before routing |
| Control outputs known after reset (Icarus) | none unknown | 18 controls known in all 699 samples, through a reset of each domain | `make xprop` at df48085 | met |
| Reverse path latency without contention | at most 6 cycles | 5 cycles (testbench and directed bench) | `make reverse-latency` at df48085 | met |
| North pin order file | generated from layout | doc/north_pin_order.txt, 1,450 pins, unchanged by R2 | `make pin-order` on R2's groute.odb | met |
| SLVT share of cells | at most 32% | 20.64% | `make slvt-share` on R2's groute.odb | met |
| Clock tree, register arrivals, clk_core | per specification | mean 728.1 ps, spread 274.6 ps slow, 187.2 ps fast | `make clock-figures` on C2 | open |
| clk_axil against clk_core, mean arrival | same tree | 687.3 ps against 728.1 ps (slow) | `make clock-figures` on C2 | met |
| Worst setup slack after the tree, 909 ps | at least 0 | -33.5 ps (TNS -2.6 ns), placement estimate | C2 | open |
| Worst hold slack after the tree | at least 0 | -234.4 ps, hold not repaired | C2 | open |
| Hold stage on the tree (scratch) | no miss, setup kept | fast corner: 2 misses, worst -9.4 ps, with 20,792 hold cells; slow-corner setup -435.5 ps | H1 | open |
| Endpoints failing at 877 ps (functional mode) | reported | 1,192, WNS -65.5 ps (placement estimate, propagated clocks) | `make endpoints-877` on R2's groute.odb | reported |
| Global route overflow, M2 to M7 | none | 0, 28.99% usage | R2 | met |
| Worst setup slack, global-route estimate | at least 0 | -819.9 ps (TNS -109.1 ns) | R2 | open |
| Static IR drop, floorplan grid | at most 3.0% | 4.73% (estimate) | IR1 | open |
| Detailed route, router violations | none | 93,346 after the one pass of the base (half on M2), 1,530,686 um of wire | R4 (R3's first pass the same) | open |
| Worst setup slack, extracted, 909 ps | at least 0 | -817.7 ps slow, -615.9 typical, -530.8 fast (functional mode); 1,251 of 52,886 endpoints miss at the slow corner | sign-off timing group on R4 | open (pending) |
| Worst hold slack, extracted | at least 0 | -306.8 ps slow, -240.6 fast; 13,292 endpoints miss at the fast corner (hold not repaired) | sign-off timing group on R4 | open (pending) |
| Output setup and reset removal, extracted | at least 0 | scan_out in functional mode -240 ps (13 ports); rst_n removal -60.6 ps (4 endpoints), slow corner | sign-off timing group on R4 | open (pending) |
| Slew and capacitance | Liberty's and the SDC's limits | 1,751 pins over the slew limit (worst 2.18 ns), 8 over capacitance, slow corner | sign-off timing group on R4 | open (pending) |
| Corners, parasitics | per sign-off | pass: both modes at both corners, every loaded net extracted | sign-off timing group on R4 | met |
| Placement, grid, macros, power | per sign-off | pass; 165.42 mW on the workload with the SRAM figures of [power] | sign-off layout group on R4 | met |
| Routing, sign-off's checker | no marker, no open or short | 68,062 rule markers and 13,299 shorts; 0 opens; nothing above M7 (signals) or M9 | sign-off layout group on R4 | open (pending) |
| Static IR drop, fed at the M9 edge pins | at most 3.0% | 7.61% on VDD and 7.61% on VSS (53.3 mV) | sign-off layout group on R4 | open (pending) |
| Endpoints failing at 877 ps, extracted | reported | 2,236, WNS -849.7 ps (1,263 and -817.7 ps at 909 ps) | `make endpoints-877` on R4's final.odb with sign-off's SPEF | reported |
| Scan shift through every chain, routed | all 16 shift | all 16 shift 256 bits, 24,997 flops on chains of 1,562 to 1,563 | `make scan-shift` on R4's final.odb | met |
| Sign-off logic and function checks on the routed netlist | pass | size, structure, crossings, equiv, rtl, gatesim pass (on the global-route database's netlist, the same cells without fill) | R4 record | met |
| SLVT share of cells, routed | at most 32% | 20.64% of 111,384 standard cells | `make slvt-share` on R4's final.odb | met |
| North pin order file, routed | generated from layout | 1,450 pins, equal to doc/north_pin_order.txt | `make pin-order` on R4's final.odb | met |

| Clock gate groups within 40 ps of the register mean, slow corner | balanced tree (plan) | 0 of 659 outside (63 before, worst +183.2 ps); register spread 231.0 to 133.2 ps | T1 on R5's tree, placement estimate | met before routing |
| Hold stage on the balanced tree | no miss, setup kept | no fast-corner miss with 17,602 hold cells, none in the tracker loop; slow-corner setup -179.3 ps | T1, and R6 in the flow of 610daf2 | open (setup, not routed) |
| Global route of the rebuilt base, M2 to M7 | no overflow | 24 overflows after 50 passes, setup -2,525.2 ps (global-route estimate); 9,018 after 5 passes, -917.6 ps | R6 and E2 at 610daf2 | open |
| Global route with the egress placement guide, M2 to M7 | no overflow | 34 overflows after 5 passes, 31.52% usage, setup -403.0 ps (TNS -271.1 ns), global-route estimate | R8 at 51126b0 | open |
| Whole sign-off, both modes, three corners, extracted | SIGNOFF PASS | SIGNOFF FAIL: 14 groups pass; open gatesim, routing, drc, lvs, slack, clocks, electrical; the rest failed only on R8's stale pending rows | `make signoff` on R9 at e40fa93 | open |
| Worst setup slack, extracted, 909 ps | at least 0 | -425.4 ps slow (3,767 of 52,886 endpoints, TNS -264.9 ns), -142.2 typical, fast met | sign-off on R9 | open (pending) |
| Worst hold slack, extracted | at least 0 | -49.6 ps slow, -35.3 ps fast (902 endpoints, nearly all scan inputs) | sign-off on R9 | open (pending) |
| Slew, Liberty's and the SDC's limits | none over | 1,322 pins at the slow corner, worst 0.515 ns; no capacitance miss | sign-off on R9 | open (pending) |
| Clock port skew and clock slew | per sign-off | port skew 59.1 ps against 45.45 (149 registers); 758 clock pins over 60 ps at the typical corner | sign-off on R9 | open (pending) |
| Detailed route, router violations | none | 90,208 after one pass (R9), 91,395 (R8, 1 h 10 min on 12 threads) | R8, R9 | open |
| Routing, sign-off's checker; DRC deck; LVS | no marker, no short | 13,467 routing shorts, no open; 3,275 deck markers over 19 rules; 3,931 shorts traced in the GDS | sign-off on R9 | open (pending) |
| Function of the final netlist (equiv, rtl, structure, crossings, constrained) | pass | pass on R9 (R8 failed: 512 registers unclocked by the tree builder) | sign-off on R9 | met |
| Gate-level tests on the final netlist, four seeds | all pass | seeds 1, 2 and ones pass; seed3 fails every test at cycle 18 (AXI4-Lite B valid after reset), not traced | sign-off on R9 | open (pending) |
| Power on the workload | figure | 167.59 mW with the SRAM figures of [power] | sign-off on R9 | reported |
| Scan shift through every chain, routed with the hold stage | all 16 shift | all 16 shift 256 bits, 24,997 flops through the HB delay cells | `make scan-shift` on R9's final.odb | met |
| Endpoints failing at 877 ps, sign-off's SPEF | reported | 4,178, WNS -457.4 ps (3,770 and -425.4 ps at 909 ps) | `make endpoints-877` on R9 | reported |
| SLVT share of cells, routed | at most 32% | 17.89% of 131,416 standard cells | `make slvt-share` on R9 | met |
| Static IR drop, fed at the M9 edge pins | at most 3.0% | 4.09% on VDD (28.7 mV, tracker bank 3), 3.68% on VSS | sign-off on R9 | open (pending) |

`signoff run --early` on R2's global-route database passes lock, placement, exceptions, constrained and sdc.

## Closed and open

Closed at this commit:

- The specification, the ports and registers description, the review table and the integration notes (doc/).
- Full RTL of every unit at MERGE_UNITS = 1, with a reference model and a self-checking testbench of ten runs. All
  pass under `signoff run --only lock,design,bench,mutants,coverage`, which CI runs.
- Murphi models of the tracker's messages and pipeline (`make model`, outside CI), both passing.
- The flow from synthesis through placement, with a floorplan and scan check that refuses a database with a rotated
  macro. `signoff run --early` passes on the placed and on the global-route database.
- Clock tree from clk through the 658 clock gates, with clk_axil on the same tree and the SRAM clock pins hung on the
  register tree after it, and setup repair (run C2). Global route with no overflow (run R2).
- The own scripts, each with a `-broken` twin that must fail: scan shift, four-state reset, reverse latency, SLVT
  share, pin order, 877 ps endpoints and clock figures. Scan shift, SLVT share, pin order and the endpoints report
  ran on R4's routed database.
- A routed database, fill and a GDS of the base (runs R8 and R9, dirty: one detailed-route pass), and a whole
  `signoff run` on each with `--record` (runs/signoff.csv is R9's), every failing item of R9 listed in
  signoff/pending. The routed picture doc/routed.png is R9's, drawn without fill with the units in colour.
- Clock pins that the tree builder leaves on no net are hung on the nearest leaf of their old net (cts.tcl, R9),
  and slew and capacitance are repaired after global routing (`GRT_REPAIR = 1`, R9). R4's routed database went with the machine that held it.
- Egress placement guide (`flow/place.tcl`, run R8): the egress cells are fenced between the egress row and the
  tracker banks for global placement only, which took the five-pass global route from 9,018 overflows to 34.
- Sign-off's logic and function checks on the base's netlist (size, structure, crossings, equiv, rtl, gatesim),
  with the constant outputs and unread inputs listed with their reasons. RTL freeze at 0de8f8e.
- Balance of the tree's gated branches before setup repair (`flow/tree_balance.tcl`, run T1): on R5's tree no
  gate's registers stay more than 40 ps from the clk_core register mean (63 did, up to +183 ps), by removing six
  buffers and moving five gates, with no delay added. The hold stage on that tree leaves no fast-corner miss, and
  setup after it is -179.3 ps at the slow corner (placement estimate), against -435.5 ps on the unbalanced tree of
  H1. The base now routes from the hold stage.

Open:

- Sign-off of the base: the whole run on R9 fails (see the targets above and signoff/pending): setup in the
  egress read selectors, hold on scan inputs, slew, clock skew and slew in the egress band, IR, and the one router
  pass's DRC and shorts. From an empty build folder the flow needs about two and a half hours to the GDS (R8:
  placement 30 minutes, tree to hold 22, global route 12, detailed route 70) and the sign-off 85 minutes more, so
  `make signoff` still has to start early in a session.
- Gate-level simulation of R9's final netlist fails with seed3 in every test (AXI4-Lite B valid without an accepted
  write, cycle 18, right after reset); seeds 1, 2 and ones pass. bvalid is reset synchronously on clk_axil behind
  the reset synchronizer; a race of clock-tree depths in the zero-delay simulation is suspected, not shown.
- Hold after routing: the hold stage's 3 ps margin on the placement estimate leaves about 900 scan-input hold misses
  after routing (R8, R9), up to 49.6 ps.
- Global route congestion: R5's route overflowed over and west of egress buffer 0 (24 overflows after 50 passes,
  30% more wire than R2, setup -2,603 ps with the global-route estimate); R6 on the balanced base the same. With five
  passes (E2), 9,018 overflows stayed on M4 and M6 over and west of u_buffer0, where 678 write multiplexers, 341
  read selectors and about 3,000 other egress cells stood, so that the data of all four macros crossed buffer 0. A
  soft blockage over the channel mouths changed nothing (R7/E3). Fencing the egress cells between the egress row and
  the tracker banks for global placement (R8) leaves 34 overflows after five passes (16 on M6, 12 on M4) with
  1,952,572 um of wire and setup at -403 ps, but setup after the tree's repair is 69 ps worse than R6's (-186.5 ps
  against -117.6 ps), and 1,627 pins read over the slew or capacitance limit at global route. The 34 overflows went
  to the detailed router. The band is now dense: sign-off's clock slew misses (795 pins) and most DRC markers of R8
  lie in it.
- Detailed routing: the base stops after one pass of the router (R8: 1 h 10 min on 12 threads, 91,395 violations
  left, memory up to 47.6 GB; R4: 2 h 14 min), which left 93,346 violations on R4, half of them on M2 (end-of-line keep-outs, shorts, spacing). More passes
  did not fit a session (R3). A heavier adjustment on M2 and M3 (0.5 and 0.3) did not finish global routing in
  2 h 37 min (E1b).
- The repair step after global routing (`GRT_REPAIR`) is now on for slew and capacitance (1) and off for setup
  (2): on R5's congested route `repair_design` had not ended after 47 minutes (E1); on R8's route it took eight
  minutes and left 109 of 1,627 pins over the limits (E4, a scratch run stopped in repair_timing). No signed-off
  route has it yet.
- Static IR drop reads 4.09% (R9) fed at the M9 pins on the north and south edges, against 3% (7.61% on R4); the
  worst points lie at tracker banks 3 and 5 near the north edge, so the local grid between the banks is the first
  suspect. No grid change was tried. The
  worst point lay between two tracker banks near the north edge, not in the middle of the die, so the local grid
  between the banks is the first suspect. Sign-off's ir check needs a routed database (on the hold stage's database
  it stopped with "extraction found no routed net"), and no grid change was tried.
- Hold stage: its setup guard does not see paths that hold repair itself makes critical (the worst after T1 runs
  from rev_in_flow[0] through three HB4 cells). The balance and hold steps estimate clock wires with the platform's
  clock resistance, setup repair on M5. On R9, 18,711 hold cells and 12,177 scan-input delay cells add about a
  quarter to the cell count.
- The tree's insertion delay is about 723 ps at the slow corner (mean of clk_core's registers) after balancing,
  with chains of up to 13 delay buffers ahead of the ungated registers.
- Placed setup slack of P4 is -27.7 ps, all from scan_en, which the placement stage times at the functional budget.
  From the tree on, the scan ports are budgeted against the shift period (constraints/scan_ports.sdc).
- The block is 2.4 times the planned 48,000 placed instances. Synthesis is within the specification's bar.
- The egress keeps metadata for 96 segments, so one beat per cycle holds only while no more than 91 one-beat
  segments follow a 160-beat rewritten segment (specification, Rates). The requirement asks for any mix.
- The pipeline Murphi model describes the tracker loop without the write-behind register added for timing.
- Two mutant survivors remain. Both were shown equivalent by reasoning and by simulation of hand-mutated copies,
  not by proof (run record B1). The ingress fate queue can hold at most nine entries, so its threshold of 16 is
  never reached.
- The scan shift simulation uses the kit's RVT Verilog models under LVT and SLVT names in Icarus, with 10 ps on the
  scan flops' outputs so that a shift does not race the zero-delay clock tree. The fast-corner clk_axil figures of
  `make clock-figures` are wrong by over 100 ps (the generated clock's source latency is taken from the slow
  corner).
- CI takes about 80 minutes (4,734 s at the last landing), against an aim of 20.

## RTL freeze

The RTL is frozen at commit 0de8f8e: rtl/ as it stands there is the design that the base and every later run
are built from. Its last change made bit 0 of fwd_out_tkeep a constant 1 in the RTL: sign-off's rtl check, run on
the global-route netlist, found that synthesis had already replaced that reset-less register bit by a constant
(every beat that egress sends carries its first byte), and the check then passed against the new RTL. A later RTL
change needs a reason from a report, a review or a failing test, recorded in runs/ with the change. One such reason
is already known and open: the egress's metadata for 96 segments against the requirement's any mix of segments
(see Open).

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
| `make cts` | clock tree, balance of the gated branches at the slow corner, SDC read again with the tree, setup repair |
| `make hold` | hold stage: scan-input delay cells and repair at the fast corner, setup guard at the slow corner |
| `make route` | global route from the hold stage (or from the tree with `HOLD_REPAIR=0`), repair with the global route's parasitics (`GRT_REPAIR`), antennas (groute.odb), then detailed routing on M2 to M7 with pin access on M1, and fill |
| `make gds` | the GDS, streamed by the flow with the platform's layer map |
| `make signoff` | everything above to GDS, the whole `signoff run`, and the own checks listed below |
| `make scan-shift xprop reverse-latency` | own simulations: scan shift through every chain of a database's netlist, four-state reset check, reverse latency |
| `make slvt-share pin-order endpoints-877 clock-figures` | own layout figures of a database (`DB=`), including the north pin order file |
| `make <check>-broken` | each own check on a bad input, which it must refuse |
| `make ir` | static IR drop of the floorplanned grid |
| `make ir-db DB=...` | the same analysis on another database; on a routed one it gives no usable figure (run IR2) |
| `make model` | the two Murphi models |
| `make ci` | the CI checks above |

build/ holds every database and report. A stage is redone when the content of its sources changes. doc/placed.png
and doc/routed.png are generated by flow/layout_image.py from a placed or routed DEF.
