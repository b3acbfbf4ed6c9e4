# OMOLON-TPR

OMOLON-TPR is the TCP payload rewrite slice of an application-delivery controller, one block per 400GbE port, in
ASAP7. It replaces matched byte ranges of TCP payloads with strings from its own table, renumbers each flow's sequence
and acknowledgment numbers, and recomputes the checksums, at one 64-byte beat per cycle. It is one flat block with 14
SRAM macros. The base revision targets 1.10 GHz (909 ps), and the ECO revision raises it to 1.14 GHz (877 ps) by a
timing ECO on the routed base database.

![Routed base after the post-route repair, run R22: units in colour, macros outlined](doc/routed_r22.png)

**Neither revision is signed off.** The current RTL (the AXI4-Lite strobe hold through a two-flop synchronizer,
with its assertion) has been laid out, repaired on its detailed route and routed again as run R22 (`make signoff`
as committed at 10a78cd, on a new machine from synthesis): the whole sign-off of the hand-off database
(postroute.odb) gives SIGNOFF FAIL, and `make signoff` ended with status 2 after it and the own checks. The one
failing group (electrical) failed on a capacitance miss that no pending row covered; with its row added, a run of
that group alone on the same database reads OPEN, and every other failing group is OPEN under its rows. Misses: setup -403.8 ps at the slow corner (556 endpoints), hold -94.4 ps slow and -38.2 ps
fast, 192 slew misses and one pin over its capacitance limit, clock port skew and slew, 3.55% static drop, and the
shorts and rule markers of one detailed-route pass (31,312 routing shorts, 4,528 LVS shorts, 7,939 deck markers).
Every failing item stands in signoff/pending with its figure and cause. The detailed routes were started from
global routes with 467 (base) and 478 (repair) overflows, short of the entry figures (no overflow, setup near met),
so that the batch has a routed database and a sign-off record.
The ECO revision has scripts, a sign-off configuration and a dry run on R9 (ECO0), but no routed ECO database.

## Targets and measured results

Figures of the base come from run R22 (`make signoff` at 10a78cd: the whole flow, the post-route repair and the
whole sign-off of postroute.odb, recorded in runs/signoff.csv with record R22) unless the row names another run.
R22's stages up to the base's detailed route repeat R21's figures exactly. Placement and tree figures are the flow's estimates at the slow corner. The run table in
runs/table.rst has every run, with a record of each.

| Target | Specification | Base (909 ps) | Run | ECO (877 ps) | State |
|---|---|---|---|---|---|
| Throughput, workload, fwd_out always ready | 563.0 Gb/s base, 583.6 Gb/s ECO | 563.26 Gb/s | R22 sign-off (bench) | not run at 877 ps | base met |
| One beat per cycle for any mix of segments | 160-beat rewritten segment then 200 one-beat segments | 0.958 beats a cycle in, fwd_in_tready low 15 cycles (the growth allows 16), fwd_out without a gap | R22 sign-off (`+test=mixed_segments`) | same RTL | met |
| Testbench, mutants, coverage | all runs pass; 85% / 70% of mutants; 90% lines and branches | 15 runs pass; mutants 90% (27 of 30) and 100% (20 of 20); 100% of lines and branches | R22 sign-off | same RTL | met, 3 survivors listed |
| Synthesized cells | at most 144,000 | 116,320 | R22 sign-off (size) | frozen | met |
| Outline | die at most 68,300 um2, aspect 1.58 to 1.62 | 68,259.6 um2, 329.184 x 207.36 um (1.5875), fixed in flow/floorplan.tcl; 64.0% of the core after the post-route repair | R22 sign-off and `make clock-figures` | frozen | met |
| Setup slack at placement (estimate) | at least 0 | -50.8 ps, TNS -0.5 ns (u_egress to u_egress, fwd_out_tready to u_egress) | R21 and R22 (equal to R20b) | | open |
| Setup slack, extracted, slow corner | at least 0 | -403.8 ps (556 of 67,305 endpoints, TNS -24.2 ns), from u_tracker/reverse_take_forward to u_reverse/patch_header[90]; typical -16.0 ps (2 endpoints); fast met. On the route alone (R21) -391.0 ps, 1,378 endpoints, TNS -61.0 ns | R22 sign-off | -457.4 ps at 877 ps on R9 | open |
| Hold slack, extracted | at least 0 | -94.4 ps slow (93 endpoints, from an SRAM with a typical-only view), -26.9 ps typical (65), -38.2 ps fast (194); on the route alone (R21) -101.8, -72.5 and -66.6 ps | R22 sign-off | not run | open |
| Hold and scan input delay cells | below 8,000 | 23,383 (7,239 scan input delay cells and 16,144 hold cells, 6,358 of them in u_egress, none in the tracker loop); 17 fast-corner misses left. The capturing registers' clocks in sibling gated branches come 60 to 150 ps after the launching ones at the fast corner (record R20) | R21 and R22 (equal to R20b) | frozen | open |
| Output budget, rev_in_ready | 48% of the period | met (nothing fails under the output budget) | R22 sign-off | not run | met |
| Slew, capacitance | Liberty's and the SDC's limits | 192 slew misses at the slow corner, worst 0.503 ns (u_egress/_55986_/A1); one pin over its capacitance limit at every corner (u_egress/u_buffer2/hold40888/Y, 24.94 fF against 23.04) | R22 sign-off | 59 after round 1 on R9 (estimate) | open |
| Clock port skew, clock slew | 45.45 ps; 60 ps | 115.8 ps at the slow corner (297 of 2,140 port registers over); 216 of 32,097 clock pins over 60 ps at the typical corner, worst 91.8 ps | R22 sign-off | not run | open |
| Clock tree, clk_core, slow corner | insertion at most 400 ps, spread at most 40 ps | register mean 733.8 ps after the balance step (734.6 ps before it), 5 gates outside 40 ps (103 before); with sign-off's parasitics of R22's hand-off database the registers' insertion runs from 554.5 to 834.8 ps (mean 664.7 ps, spread 280.4 ps) | R21 and R22 (estimate); `make clock-figures` on R22 | frozen | open |
| Global route | no overflow | 467 overflows after five iterations (M6 188; 478 in the post-route repair's global route of R22), most over egress buffer 0 and the band above it; setup at global route -422.9 ps, TNS -163.9 ns. With 30 iterations the router removes every overflow of R20, by detours that take setup to -977.6 ps | R21 and R22 (equal to R20b); records R16 to R20 for the earlier floorplans | | open |
| Routing, DRC, LVS | no marker, no short | 164,177 router violations after the repair's one pass; in sign-off 135,149 router rule markers, 31,312 shorts, no open; 7,939 deck markers over 22 rules; 4,528 LVS shorts | R22 sign-off | not run | open |
| Static IR drop, fed at the M9 edge pins | at most 3.0% per rail | 3.55% VDD, 3.43% VSS | R22 sign-off | not run | open |
| Power on the workload | reported | 178.50 mW | R22 sign-off | not run | reported |
| SLVT share of cells | at most 32% | 15.12% of 150,519 standard cells | `make slvt-share` on R22 | 20.09% after round 1 on R9 | met |
| Function of the final netlist (equiv, rtl, structure, crossings, constrained) | pass | pass | R22 sign-off | frozen check passes after the repair stage | met |
| Gate-level tests, four seeds | all pass | all pass | R22 sign-off | not run | met |
| Scan chains, scan shift | 16 chains within 5%, all shift | 16 of 2,005 to 2,006 flops (32,093 scan flops), all shift 256 bits, on the hand-off database and in CI on the globally placed one | `make scan-shift` on R22; `make scan-shift-stage` in CI | not run | met |
| Four-state reset check | no control output unknown | 18 control outputs known in all 1,003 samples, AXI4-Lite handshakes low in reset, in both runs | `make xprop` in R22 | same RTL | met |
| Reverse latency without contention | at most 6 cycles | 5 cycles | `make reverse-latency` in R22 | same RTL | met |
| North pin order | generated from layout | doc/north_pin_order.txt, 1,450 pins, the same order on R22 | `make pin-order` on R22 | not checked | met |
| Hand-off views | GDS, LEF, Liberty of three corners, netlist, SPEF, SDC | all eleven written, `make views-check` passes | `make views` on R9 (V1); not written for R21 or R22 | not written (no routed ECO database) | written for R9 only |
| ECO instance budget | at most 4,000 over all rounds | | | 3,067 in round 1 before hold and routing (ECO0) | open |
| Endpoints failing at 877 ps | reported | 1,380, WNS -435.7 ps, TNS -52.1 ns (at 909 ps 596, WNS -403.7 ps) | `make endpoints-877` on R22 | | reported |
| CI time | about 20 minutes | 17 min 38 s with the bench, the flow and the two scan shifts side by side, beside a sign-off run of one group; 23 min 6 s at 2836419 beside run R22's placement and tree | clean clones of 6541ed4 and 2836419, `.ci/run` with an empty HOME | | not timed alone |

## Closed and open

Closed:

- Specification, ports description, review table and integration notes (doc/), full RTL at MERGE_UNITS = 1 with a
  reference model, a self-checking testbench and the two Murphi models (`make model`).
- The flow from synthesis to GDS with a floorplan and scan check, the post-route repair, the whole sign-off run on
  the repaired and routed base of the current RTL (R22), and
  the own scripts with their `-broken` twins (scan shift, four-state reset, reverse latency, SLVT share, pin order,
  877 ps endpoints, clock figures, ECO instance count, views check, pin order file).
- Scan chains stitched again by clock leaf after the tree (flow/scan_order.tcl): on R9's tree the leaf-to-leaf hops
  fall from 20,936 to 4,853, and on R10's from 27,499 to 8,131.
- The flow's layer capacitances fitted to sign-off's parasitics of R9 (run X1): setup at global route reads -417.6 ps
  against sign-off's -425.4 (the kit's values read -318.4).
- The batch's RTL changes, each with its reason in runs/: the AXI4-Lite handshakes at power-up (A1), rev_in_ready
  from a flop (A2), the egress take path (E5), the egress metadata for any mix of segments (E6), the merge selects
  registered ahead (M1), the egress ready picked last (E7), the tracker's reverse record and write enables off the
  loop and rev_out_ready off the reverse data (M2). The reset change was reviewed once from the requirements and the
  changed plan (doc/design_review.rst, R3-1).
- The bench's power-up reset run no longer depends on the simulator's order at time zero (B3): the mutant check's
  own harness passes it at 30 of 30 seeds, and the RTL from before A1 still fails it.
- The AXI4-Lite strobe hold through a two-flop core synchronizer (tpr_sync_level), with an assertion in
  tpr_clock_reset that the hold equals the synchronizer output two core edges earlier; the assertion fails every
  bench run on the single-flop RTL of eeadea8.
- The scan shift simulation in CI, on the netlist of the globally placed database: RTL that leaves the register
  clock gates' test enable undriven (the scan_en assignment in tpr_clock_reset removed) passes the bench, its
  mutants, synthesis and the early sign-off, and fails this shift on all 16 chains, 256 of 256 bits wrong each
  (scratch run on a copy of e6e9ff4 with that line removed, 6 minutes of simulation).
- The supply count (flow/supply.tcl) before CI's exit after global placement and in every stage that adds cells,
  with a twin database that it must refuse; the ECO design file written from design.json (designs/eco_design.py),
  checked in CI; `make signoff` judging the handed-off database (run R22 ran it as committed, on postroute.odb; run
  R21 with `HANDOFF_FROM=route`, on the route alone).
- On the routed netlist of the current RTL (R21): the gate-level tests pass at all four seeds, the output budget of
  rev_in_ready is met and the removal path of the AXI4-Lite reset meets; their pending rows are removed.
- Placement in 41 minutes instead of 126: the scan enable loads are off their net during global placement (R13).
- ECO round 1 with its configuration (signoff/omolon_tpr_eco.toml), tried as a dry run on R9 (ECO0), and the
  base's hand-off views of R9 (`make views`, run V1).
- The post-route repair writes postroute.odb on this block (R22): its route session removes every signal and
  clock wire and guide, runs the base's global route and routes the whole block in detail in one pass (10a78cd),
  in 31 minutes on 12 threads (record R22).

Open:

- Everything in signoff/pending, with R22's figures. The post-route repair's sessions read setup -186.7 ps and
  fast hold -10.5 ps with the base route's parasitics and none on the nets they changed; after the whole block was
  routed again, sign-off reads -403.8 ps (556 endpoints against R21's 1,378) and -38.2 ps (194 against 1,966). How
  much of the difference comes from the changed nets' wires and how much from the new route is not measured. A
  hold buffer of the hold session drives one pin over its capacitance limit on the new route, which no session saw.
- The ECO rounds share the post-route route session, so a round now routes the whole block again; no ECO round has
  run with it.
- The detailed routes of R22 were started short of their entry figures: the base's from a global route with 467
  overflows, setup at -422.9 ps and 17 fast hold misses, the repair's from one with 478 overflows, so that the
  batch has a routed database and a sign-off record. The repair's one router pass left 164,177 violations;
  sign-off counts 31,312 routing shorts and 4,528 LVS shorts.
- Global route: R21 and R22 overflow 467 times after hold (478 in R22's post-route repair) (R20 350 times, 246 of them in the column over egress buffer 0,
  x = 160 to 200 um), where nets from the egress band, the checksum and the merge meet the pins of the egress row. Thirty
  congestion iterations remove them all, but by detours that take setup at global route from -304.8 to -977.6 ps. The egress
  band is a fence for global placement sized for 50% fill, and the row is turned so that buffer 0's pins face west
  (3ac8046). Earlier arrangements are in records R16 to R19: a denser band overflowed about 15,000 times, egress
  logic in wide pair channels 11,945 times before any tree or hold cell.
- Setup: -50.8 ps after placement, -228.8 ps after the tree's repair (worst on the egress SRAM enables,
  u_egress/u_buffer0/u_macro/ce_in), -422.9 ps at global route, -391.0 ps extracted on the route (R21) and -403.8 ps after the post-route repair
  (R22). The placed worst paths run from the egress
  take select through the 169-entry record multiplexer to patch_length_reg, with most of their delay in wire.
- Clock tree: register mean 733.8 ps against 400 ps (R21's and R22's estimate; with sign-off's parasitics of R22's
  hand-off database 664.7 ps at the slow corner, spread 280.4 ps). In R20 the builder padded the ungated registers with a chain of eleven BUFx24 delay buffers (about
  190 ps at the fast corner) to match the gated branches, and inserted 1,353 delay buffers in all (1,312 in R20b). The designed tree of run C3 met none of the targets.
- Hold: 23,383 hold and scan input delay cells against 8,000 (R21 and R22), 3,378 more in the post-route repair,
  and -38.2 ps at the fast corner extracted after it (R22). At the fast corner, registers of sibling gated
  branches see their clocks 60 to 150 ps apart before repair, while the data paths between them are a
  clock-to-output and one gate; the balance step measures and moves the gates at the slow corner only (record R20).
- The inverters after QN-only flops (15,642 in R9's netlist) are still there: flat synthesis (`FLAT_SYNTHESIS = 1`,
  run S5) leaves 10,056, but placed setup went from -88.2 to -169.3 ps, so the default stays hierarchical.
- Three mutant survivors remain. Two are the same as in run B1, shown equivalent by reasoning and by simulation of
  hand-mutated copies (runs B1 and B2), not by proof. The third (the AXI4-Lite synchronizer output stuck inactive at
  the input of the strobe hold's synchronizer, tpr_clock_reset) lets a commit or register write through that an
  AXI4-Lite reset abandons in the one core cycle between the transfers and the clk_axil edge that carries it out.
  The ports and registers description lets such a write take effect or not, so no testbench check within it can
  catch the mutant; a directed scratch simulation showed the difference only on the internal strobes. The RTL
  assertion on the hold catches it in every bench run, but mutants are drawn without assertions.
- Detailed routing: the base's flow and the post-route repair each stop after one router pass
  (`DROUTE_END_ITER = 0`, `POSTROUTE_DROUTE_END_ITER = 0`). On R22 the base's pass took 19 min 17 s after 5 min
  35 s of pin access on 12 threads (peak 30.7 GB), and the repair's route 24 min with its pin access (peak 36.2 GB);
  more passes have not been tried.
- The ECO's instance budget: round 1 alone takes 3,067 of the 4,000 instances before any hold repair. The ECO's
  views are not written, since no routed ECO database exists.
- Global placement's timing-driven passes report a worst slack of exactly -909 ps in every run, which matches no
  path of the placed database; the cause is not found.
- The block is about three times the planned 48,000 placed instances (150,519 standard cells in R22's hand-off database).

## RTL freeze

The RTL was frozen at 0de8f8e. The batch changed it for the reasons recorded in runs/: the AXI4-Lite handshakes at
power-up (A1, the gate-level seed3 failure), rev_in_ready from a flop with a skid register (A2, its output budget),
the egress take path and the other selects that crossed the beat twice (E5, R9's worst path), the egress metadata
for any mix of segments (E6, the failing bench run), and the setup groups of R9 and R10b that were structural (M1,
E7, M2). That batch ended at e3fae4a. The next batch takes the AXI4-Lite strobe hold through a two-flop
synchronizer (tpr_sync_level, 898358b and 26a7711), because a single flop of the asynchronously asserted
synchronizer output could go metastable and tear a commit, and adds the assertion on that hold (ade419a). R20 was
laid out from 26a7711's RTL. The assertion is removed in synthesis, but the synthesized netlist of ade419a has
103,350 cell instances against 102,820 for 26a7711 (CI clones of 4a30fd4 and 2687331), so R20's netlist is not
the current RTL's. Run R20b takes the current RTL through placement, the tree, hold and global route (record
R20), run R21 through detailed route and the whole sign-off of the route alone (record R21), and run R22
through the post-route repair and the whole sign-off of its database (record R22). No netlist freeze for the ECO revision is declared.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`, by default /opt/orfs/flow); Yosys with read_slang; Verilator; Icarus Verilog; KLayout for the layout
picture; and Debian's rumur for `make model`.

## Test command

`make ci`, which `.ci/run` calls. It runs `signoff run signoff/omolon_tpr.toml --only lock,design,bench,mutants,coverage`
and, beside it (`make -j3`, output kept per target), the flow from synthesis through global placement (without its timing-driven passes) and the scan chains
(legalized, build/flow/gplaced.odb), which stops on an unconstrained endpoint, a constraint that matches nothing
or an open supply pin (counted on that database after the scan enable tree and the port buffers), then the floorplan
and scan check on that database and on a copy with a rotated macro that it must refuse, the supply count on a copy
with one buffer outside the connection rules that it must refuse, the check that the ECO design file is the one
written from design.json (and its refusal of a copy without one testbench run), the scan shift simulation through
all 16 chains of that database's netlist (`make scan-shift-stage`, no clock tree yet) and on a copy with one link
cut that it must refuse, and `signoff run --early` on the database. The shift is the only CI check that drives
scan_en to 1: the bench and its mutants run with scan_en and scan_mode at 0.

## Building

| Command | Does |
|---|---|
| `make synth floorplan place` | synthesis at the slow corner, outline, macros, pins and power grid, scan swap, placement and chains (about an hour) |
| `make cts hold` | clock tree, setup repair, scan chain order by leaf, hold repair at the fast corner |
| `make route` | global route with repair, detailed route and fill (build/flow/final.odb) |
| `make postroute` | sign-off's extraction of final.odb in a run of its own, then repair of setup, hold and slew on the routed database with those parasitics (build/flow/postroute.odb) |
| `make gds` | the hand-off database build/flow/handoff.odb (postroute.odb), its GDS and picture; with `HANDOFF_FROM=route` it is final.odb, the detailed route without the post-route repair |
| `make signoff` | everything above, the whole `signoff run` on handoff.odb and the own checks on it; it does not build the ECO revision |
| `make eco` | the ECO rounds on a copy of the handed-off base before fill, and the instance count against the base |
| `make eco-design` | designs/omolon_tpr_eco.json, written from design.json with the ECO period |
| `make eco-count-broken` | the instance count on a bad input, which it must refuse |
| `make ir`, `make ir-db DB=...` | the project's own static IR drop of the floorplanned grid, or of another database (no usable figure on a routed one, run IR2) |
| `make scan-shift xprop reverse-latency` | own simulations |
| `make slvt-share pin-order endpoints-877 clock-figures` | own layout figures of a database (`DB=`) |
| `make views`, `make views-check` | the hand-off views of a revision (`VIEWS_REVISION=base` or `eco`), and the check that the fast model is faster |
| `make pin-order-file` | doc/north_pin_order.txt from the handed-off base |
| `make ci` | the CI checks above |

build/ holds every database and report. A stage is redone when the content of its sources changes.
