# OMOLON-TPR

OMOLON-TPR is the TCP payload rewrite slice of an application-delivery controller, one block per 400GbE port, in
ASAP7. It replaces matched byte ranges of TCP payloads with strings from its own table, renumbers each flow's sequence
and acknowledgment numbers, and recomputes the checksums, at one 64-byte beat per cycle. It is one flat block with 14
SRAM macros, closed at 1.10 GHz (909 ps) in the base revision and raised to 1.14 GHz (877 ps) by a timing ECO on the
routed base database in the ECO revision.

![Routed base, run R9, without fill: units in colour, macros outlined](doc/routed.png)

**Neither revision is signed off.** The latest routed base is run R9 (one detailed-route pass): its whole sign-off
gives SIGNOFF FAIL, and every failing item stands in signoff/pending with its figure and cause. The ECO revision has
scripts, a sign-off configuration and a dry run on R9 (ECO0), but no routed ECO database. RTL freeze: see below.

## Targets and measured results

Figures of the base come from run R9 (flow of a71950e, sign-off configuration of e40fa93, whole sign-off recorded at
57c99c9) unless the row names another run. The run table in runs/table.rst has every run, with a record of each.

| Target | Specification | Base (909 ps) | Run | ECO (877 ps) | State |
|---|---|---|---|---|---|
| Throughput, workload, fwd_out always ready | 563.0 Gb/s base, 583.6 Gb/s ECO | 563.26 Gb/s | bench at 313cff2 | not run at 877 ps | base met |
| One beat per cycle for any mix of segments | 160-beat rewritten segment then 200 one-beat segments | 0.958 beats a cycle in, fwd_in_tready low 15 cycles (the growth allows 16), fwd_out without a gap | bench `+test=mixed_segments` at 313cff2 (run E6) | same RTL | met (96 entries failed: tready low 89 cycles) |
| Testbench, mutants, coverage | all runs pass; 85% / 70% of mutants; 90% lines and branches | 15 runs pass; mutants 28 of 30 and 20 of 20; 100% of lines and branches | `signoff run --only design,bench,mutants,coverage` on the RTL of 313cff2 | same RTL | met, 2 survivors listed |
| Synthesized cells | at most 144,000 | 118,019 with the batch's RTL (104,877 before) | synthesis of run R10 (6f07ff9) | frozen | met |
| Outline | die at most 68,300 um2, aspect 1.58 to 1.62 | 68,259.6 um2, 329.184 x 207.36 um (1.5875), fixed in flow/floorplan.tcl; the batch's RTL starts at 51.9% | R9; floorplan at 6f07ff9 | frozen | met |
| Setup slack, extracted, slow corner | at least 0 | -425.4 ps (3,767 of 52,886 endpoints, TNS -264.9 ns) | R9 | -457.4 ps at 877 ps on R9; -340.8 ps after round 1 (estimate) | open |
| Hold slack, extracted | at least 0 | -49.6 ps slow, -35.3 ps fast (about 900 scan inputs) | R9 | not run | open |
| Output budget, rev_in_ready | 48% of the period | -143.9 ps | R9 | not run | open (RTL fixed, not routed) |
| Slew, capacitance | Liberty's and the SDC's limits | 1,322 slew misses, worst 0.515 ns | R9 | 59 after round 1 (estimate) | open |
| Clock port skew, clock slew | 45.45 ps; 60 ps | 59.1 ps (149 registers); 758 pins over 60 ps | R9 | not run | open |
| Clock tree, clk_core, slow corner | insertion at most 400 ps, spread at most 40 ps | 571 to 703 ps (spread 131 ps); a tree built by level with gates cloned to leaves: mean 480 ps, spread 369 ps (placement estimate, not taken) | `make clock-figures` on R9; run C3 | frozen | open |
| Routing, DRC, LVS | no marker, no short | 90,208 router violations after one pass; 13,467 shorts; 3,275 deck markers; 3,931 LVS shorts | R9 | not run | open |
| Static IR drop, fed at the M9 edge pins | at most 3.0% per rail | 4.09% VDD, 3.68% VSS | R9 | not run | open |
| Power on the workload | reported | 167.59 mW | R9 | not run | reported |
| SLVT share of cells | at most 32% | 17.89% | `make slvt-share` on R9 | 20.09% after round 1 | met |
| Function of the final netlist (equiv, rtl, structure, crossings, constrained) | pass | pass | R9 | frozen check passes after the repair stage | met |
| Gate-level tests, four seeds | all pass | seed3 fails (AXI4-Lite B valid after power-up reset) | R9 | not run | open (RTL fixed, not routed) |
| Scan chains, scan shift | 16 chains within 5%, all shift | 16 of 1,562 to 1,563 flops, all shift | `make scan-shift` on R9 | not run | met |
| Four-state reset check | no control output unknown | 18 control outputs known in all 1,003 samples, AXI4-Lite handshakes low in reset, in both runs | `make xprop` at 1ffb04a (run A1) | same RTL | met |
| Reverse latency without contention | at most 6 cycles | 5 cycles | `make reverse-latency` at 874d480 (run A2) | same RTL | met |
| North pin order | generated from layout | doc/north_pin_order.txt, 1,450 pins | `make pin-order` on R9 | not checked | met |
| ECO instance budget | at most 4,000 over all rounds | | | 3,067 in round 1 before hold and routing (ECO0) | open |
| Endpoints failing at 877 ps | reported | 4,178, WNS -457.4 ps | `make endpoints-877` on R9 | | reported |

## Closed and open

Closed:

- Specification, ports description, review table and integration notes (doc/), full RTL at MERGE_UNITS = 1 with a
  reference model, a self-checking testbench and the two Murphi models (`make model`).
- The flow from synthesis to GDS with a floorplan and scan check, the whole `make signoff` on the routed base, and
  the own scripts with their `-broken` twins (scan shift, four-state reset, reverse latency, SLVT share, pin order,
  877 ps endpoints, clock figures, ECO instance count).
- Scan chains stitched again by clock leaf after the tree (flow/scan_order.tcl): on R9's tree the leaf-to-leaf hops
  fall from 20,936 to 4,853, and the scan inputs that need a delay cell from about 11,100 to about 3,700.
- The flow's layer capacitances fitted to sign-off's parasitics of R9 (run X1): setup at global route reads -417.6 ps
  against sign-off's -425.4 (the kit's values read -318.4). The own timing reports read the extraction back as SPEF,
  which was the cause of R8's -124 against -549.
- RTL changes with their reasons (runs A1, A2, E5, E6), new bench runs mixed_segments and power_up_reset (B2), and a
  stricter four-state reset check that fails on the old RTL. The reset change was reviewed once from the
  requirements and the changed plan (doc/design_review.rst, R3-1, closed on a correction of the plan).
- Post-route repair stage (`make postroute`) and ECO round 1 with its configuration (signoff/omolon_tpr_eco.toml),
  tried as a dry run on R9 (ECO0).

Open:

- Everything in signoff/pending. No database has yet been built with this batch's RTL and flow changes, so the base
  figures above are R9's.
- RTL: the grouping of R9's failing setup endpoints (reports/setup_groups_r9.txt) leaves groups of more than 50
  endpoints that this batch did not fix in the RTL: u_merge string_slot to residue_byte (1,490, -104.2 ps),
  u_tracker sweep_active to the banks (98) and loop_bank_select to the records (113), and in u_egress patch_offset
  to output_data (127) and the take select to patch_length. The inverters after QN-only flops (15,642) are
  still in the netlist: flat synthesis (`FLAT_SYNTHESIS = 1`, run S5) leaves 10,056, but placed setup went from
  -88.2 to -169.3 ps, so the default stays hierarchical. The egress's 169 metadata entries cost about 10,700 cells.
- Two mutant survivors remain, the same two as in run B1 (the egress one has moved with the 169 entries). Both are
  shown equivalent by reasoning and by simulation of hand-mutated copies (runs B1 and B2), not by proof.
- The egress placement guide is now sized from the egress cell area: with the 169 metadata entries it starts about
  58 um west of the egress row, where the 20 um band had stopped global placement at 115% of its free area. Egress
  cells west of buffer 0 were the cause of R6's congestion (run E2), so this band has to be judged at global route.
- No database of the batch's netlist is placed yet: in the full flow the first timing-driven pass of global
  placement had not ended its repair after 30 minutes (fitted parasitic values, 169 entries), nor after 10 and 16
  minutes in trials with the kit's values and with 96 entries, which were then stopped. The cause is not found; CI places without those passes.
- Detailed routing converges nowhere near a session: one pass of the router takes 70 to 100 minutes and up to 48 GB
  on 12 threads. The post-route stage's incremental route on R9 stopped on DRT-1231 at 14.5 GB (ECO0).
- The ECO's instance budget: round 1 alone takes 3,067 of the 4,000 instances before any hold repair.
- `make views` (LEF, Liberty per corner, netlist, SPEF, SDC for each revision) and doc/integration.rst's ECO notes
  are not written yet.
- The block is 2.4 times the planned 48,000 placed instances.
- CI takes the flow through global placement only; it took about 30 minutes with the bench on a loaded machine,
  against an aim of 20.

## RTL freeze

The RTL was frozen at 0de8f8e. This batch changed it for four reasons, each recorded in runs/: the AXI4-Lite
handshakes at power-up (A1, the gate-level seed3 failure), rev_in_ready from a flop with a skid register (A2, its
output budget), the egress take path and the other selects that crossed the beat twice (E5, R9's worst path), and
the egress metadata for any mix of segments (E6, the failing bench run). The batch's RTL stands at 313cff2. It is
not declared frozen again, because the structural groups listed under Open are still to be fixed in the RTL, and
no netlist freeze for the ECO revision is declared.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`, by default /opt/orfs/flow); Yosys with read_slang; Verilator; Icarus Verilog; KLayout for the layout
picture; and Debian's rumur for `make model`.

## Test command

`make ci`, which `.ci/run` calls. It runs `signoff run signoff/omolon_tpr.toml --only lock,design,bench,mutants,coverage`,
then the flow from synthesis through global placement (without its timing-driven passes) and the scan chains
(legalized, build/flow/gplaced.odb), which
stops on an unconstrained endpoint, a constraint that matches nothing or an open supply pin, then the floorplan and
scan check on that database and on a copy with a rotated macro that it must refuse, and `signoff run --early` on it.

## Building

| Command | Does |
|---|---|
| `make synth floorplan place` | synthesis at the slow corner, outline, macros, pins and power grid, scan swap, placement and chains |
| `make cts hold` | clock tree, setup repair, scan chain order by leaf, hold repair at the fast corner |
| `make route gds` | global route with repair, detailed route, fill, GDS (about 2.5 hours to the GDS from an empty build folder) |
| `make postroute` | repair of setup, hold and slew on the routed database with sign-off's parasitics |
| `make signoff` | everything above, the whole `signoff run` and the own checks (85 minutes more) |
| `make eco` | the ECO rounds on a copy of the routed base, and the instance count against the base |
| `make eco-count-broken` | the instance count on a bad input, which it must refuse |
| `make ir`, `make ir-db DB=...` | the project's own static IR drop of the floorplanned grid, or of another database (no usable figure on a routed one, run IR2) |
| `make scan-shift xprop reverse-latency` | own simulations |
| `make slvt-share pin-order endpoints-877 clock-figures` | own layout figures of a database (`DB=`) |
| `make ci` | the CI checks above |

build/ holds every database and report. A stage is redone when the content of its sources changes.
