OMOLON-TPR integration notes
============================

OMOLON-TPR sits in the packet pipeline of one 400GbE port, after the match engine and before the egress. It takes
segments and their descriptor groups on the north edge, sends the rewritten segments on, and maps the
acknowledgments of the reverse direction. These notes give what the chip around it must do. Port and register
behaviour is in the ports and registers description, and the rules and budgets in the specification.

Streams
-------

- The match engine sends one descriptor group for every segment, in segment order, with the segment's tag. Tags are
  consecutive modulo 256. A segment without sites gets one no-site descriptor. A lost group or a lost segment costs
  only that segment (flag unpaired) or that group (counter GROUPS_DROPPED). This holds while at most 127
  consecutive tags lose their segment or their group. A longer run can pair later segments with the wrong groups,
  without a flag.
- The ingress waits at a segment's first beat until a group head is there. A group that arrives after its segment's
  first beat stalls fwd_in, so the match engine sends each group no later than its segment.
- fwd_in_tready falls whenever a segment grows, whenever a beat has more sites than MERGE_UNITS, and whenever
  fwd_out is held. The upstream must hold its beats, as AXI4-Stream requires.
- The block does not check the incoming TCP checksum. It computes a fresh one for every rewritable segment, so a
  segment corrupted before the block leaves with a valid checksum. The pipeline checks checksums upstream where
  corrupted segments must be dropped.

Rate limits
-----------

The block carries one 64-byte beat per cycle, 563 Gb/s at 1.10 GHz and 584 Gb/s at 1.14 GHz, while the traffic keeps
within these limits:

- at most MERGE_UNITS sites start in any beat, and each extra site costs one cycle of input
- at most one descriptor per cycle on average, which is one site per cycle or one no-site descriptor per segment
- bursts above that rate of at most 8 sites, which the descriptor queue absorbs

The one-site-per-cycle limit comes from the single-port string store and the one-descriptor-per-cycle port, which the
required memories fix. It does not improve with MERGE_UNITS. Traffic with two sites in every beat of a long segment
runs at half rate, 282 Gb/s at 1.10 GHz. Traffic over the limit is slowed through fwd_in_tready and desc_ready, and
nothing is lost. Segments of one beat each need one descriptor per cycle, which is exactly the limit.

Shrinking segments leave gaps on fwd_out, and growing ones slow fwd_in. A rewritten segment leaves only when it is
complete, so each new longest segment costs the output its extra length once, and the read parity at most one
cycle more.

SACK-permitted
--------------

The packet pipeline must remove the SACK-permitted option (kind 4) from the SYN and the SYN-ACK of every flow that it
sends for rewriting, for example by overwriting it with two NOP bytes and correcting the checksum. SACK blocks of the
reverse direction are in rewritten numbering. The reverse stream carries TCP header bytes 8 to 19 only, so the block
cannot map them, and a sender that used them would retransmit the wrong ranges. Without SACK the sender relies on
the cumulative acknowledgment, which the block maps.

A flow that was not seen from its SYN is never tracked (its segments carry flow lost), so a flow that negotiated SACK
before rewriting started is never renumbered.

Pin order file
--------------

The north pin order is a deliverable for the pipeline's owner, who places the neighbouring logic and its pins to
match. reports/pin_order.tcl (``make pin-order``) writes it from a database, one line a pin, with the position in
order, the pin name, its bus, signal and bit, the layer (M5 or M7) and x in um, and checks the bus order, the layers
and the byte lanes. The buses run west to east in pipeline order: fwd_in, desc, rev_in, rev_out, fwd_out. Byte lane 0
of fwd_in is at the west end, and byte lane 0 of fwd_out at the east end. ``make pin-order-file DB=...`` writes the
order of a database again and fails when it differs from the committed file in any line but the first, which names the
database. The pins are frozen with the base revision, so the ECO revision has the same file.

The AXI4-Lite, clock, reset, scan and interrupt pins are on the south edge. The supply pins are the ends of the M9
straps at the north and south edges.

Clock
-----

The block has one clock port, clk, at 909 ps in the base revision and 877 ps in the ECO revision. Its tree is built
inside the block from clk to every register, clock gate and SRAM, and the chip balances its own tree against the
block's insertion delay. These figures were measured on the routed base of run R9 with sign-off's parasitics, one
corner loaded in each session, from an ideal edge at clk and without derates (``make views``, logs/clock_latency_*):

.. list-table:: clk_core insertion delay, run R9
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Earliest sink (an SRAM)
     - Mean over the registers
     - Latest sink
   * - slow (SS)
     - 462.5 ps
     - 576.5 ps
     - 649.9 ps
   * - typical (TT)
     - 368.5 ps
     - 445.4 ps
     - 503.5 ps
   * - fast (FF)
     - 318.4 ps
     - 372.7 ps
     - 422.6 ps

The figures are for the rising edge. They read lower than those of ``make clock-figures`` on R9 (571 to 703 ps at the
slow corner), which include the port's BUFx4 driver and the 5% late derate. The Liberty models carry the same
insertion in their arcs, so a chip timed with them sees it without an extra latency.

Port budgets
------------

Each port gets the outside share of its clock's period that the specification gives in its section Port budgets.
The share counts from the mean clock arrival at the block's registers, not from the clk pin, so the chip must
launch and capture around that arrival, which the Liberty models do for it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Outside share
   * - fwd_in_*, fwd_out_*
     - 40% of clk_core
   * - desc_*
     - 46% of clk_core
   * - rev_in_*, rev_out_*
     - 48% of clk_core
   * - axil_*, axil_aresetn
     - 50% of clk_axil
   * - rst_n, irq, clkdiv_phase, scan_*
     - 50% of clk_core

The hold side of every port is 0 ps outside. Sign-off times the ports with a BUFx4 driver on every input and 5 fF on
every output, so a driver or load weaker than that uses up outside share.

AXI4-Lite clock at the boundary
-------------------------------

clk_axil is made inside the block by a clock gate on clk and is not a port. The AXI4-Lite ports are sampled and
driven on its rising edges, which come with every second rising edge of clk. The block gives its phase as
clkdiv_phase, a core-domain register that is 1 in the core cycle that starts with a rising edge of clk_axil.

The master can take either of two forms:

- Flops on clk with a clock enable equal to the inverse of clkdiv_phase. Such a flop loads at exactly the clk_axil
  edges, because clkdiv_phase is 0 in the core cycle before each of them.
- A half-rate clock of its own, made from clk by a gate in the same way and aligned to clkdiv_phase.

Chip timing then treats the AXI4-Lite ports as paths of clk_axil, either by a generated clock with edges 1, 2 and 5
of clk, or by a setup multicycle of 2 and a hold multicycle of 1 between the enabled flops and the ports. The block
leaves 50% of the clk_axil period to the outside, 909 ps in the base revision. clkdiv_phase itself is timed against
clk with 50% of the core period (454.5 ps) outside.

While both resets are asserted, clk_axil stops and clkdiv_phase is 0, and the AXI4-Lite outputs are undefined at
power-up until clk_axil has run. A master on the enable form would then load in every core cycle. The master must
therefore start no transfer until clkdiv_phase has toggled after reset, which it can do by sharing axil_aresetn and
waiting for the first rising edge of clkdiv_phase.

Resets
------

rst_n and axil_aresetn are asserted asynchronously and released through synchronizers in the block, and the clock
must run for the internal reset to take effect. Any assertion that reaches the synchronizer gives a full reset,
which ends four to five edges after the release. The two resets can be asserted and released in any order.

- Power-up. Assert both. Once both are released, commit every string that the match engine can name, since the
  string store is undefined until then, and write IRQ_ENABLE.
- Core reset alone. The stream ports are not ready for about 136 cycles after the release, while the tracker is
  swept (STATUS bit 0). Strings and lengths are kept. IRQ_ENABLE and the counters are cleared, so the host writes
  IRQ_ENABLE again. Every flow record is empty afterwards, so existing connections carry flow lost until they end and
  only new connections (from their SYN) are renumbered. An AXI4-Lite write caught by the reset ends with SLVERR and must
  be repeated.
- AXI4-Lite reset alone. The datapath, counters and irq run on. The staging buffer and STRING_SELECT are cleared.
  A commit in flight has written either the whole string or nothing, so it is repeated.
- The upstream need not stop for a core reset. The ingress finds the next start of segment, and pairing by tag
  realigns the descriptor stream.

Scan
----

Full scan has 16 chains, from scan_in[i] to scan_out[i], of 1,562 to 1,563 flops each on run R9. The chains invert,
because the kit's scan flop has only an inverting output. The chip holds scan_en and scan_mode at 0 in functional
use. In shift both are 1 and clk runs at 200 MHz (5 ns), with 40% of that period outside on every port. scan_mode
also bypasses the two reset synchronizers and makes clk_axil run at the core rate, so the chip's test controller must
not rely on rst_n or axil_aresetn while it is 1.

Renumbering
-----------

Renumbering is exact while at most one rewrite site of a flow is unacknowledged. The host is told on every segment
and acknowledgment where this may not hold:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Flag
     - Meaning for the host
   * - flow lost
     - The flow is not tracked, or stopped being tracked with this segment (no SYN seen, a site rejected, or the
       delta out of range). Its later segments go out with offset 0, which is wrong if the flow had been rewritten
       before.
   * - stale
     - The segment lies before the last step point, and either the flow is stepped or the segment is older than any
       retransmit. Its offset may miss an earlier step. A flow stays stepped after its steps are acknowledged, so a
       stale segment can still be exact.
   * - unpaired
     - The segment was renumbered but not rewritten, because its descriptor group was missing.
   * - inexact
     - The acknowledgment lies before the last step point. In a tracking flow it was mapped down so that it covers
       only delivered bytes. In a stepped flow it can cover bytes that never arrived. The flag does not tell the two
       apart, so the host holds every inexact acknowledgment back from the sender.
   * - untracked
     - The acknowledgment passed unchanged because the flow is not tracked.

A flow with a step outstanding that loses its record (core reset, overflow, rejected site) cannot be repaired by the
block. The host then closes or resets the connection. Three more cases are beyond the block:

- A flow becomes stepped when a segment brings a step while the record still holds an earlier one, or when one
  segment has more than one site. It stays stepped until a SYN, or until a segment without a step comes 2^30 bytes
  or more past the last step point. An inexact acknowledgment of such a flow can cover bytes lost behind the block,
  which is why the host holds it.
- A stepped flow that lost data from before its earlier step never recovers. Every retransmit of that data is flagged
  stale with an offset that misses the earlier step. When the retransmits of one stretch of a flow keep arriving
  stale, the host ends the flow.
- A segment with a site that is lost or overtaken before it reaches the block leaves every later segment of its flow
  numbered without that step, and nothing is flagged. The packet pipeline must therefore bring every segment that
  carries a site to the block ahead of all later data of its flow, whether the network or the pipeline reordered
  them, and must drop none of these segments ahead of the block. Segments without sites may come late or be lost,
  and retransmits, duplicates and losses behind the block are handled by the rules above.

Changing a string that live flows use breaks exactness without a flag (ports and registers description, section
String changed while flows use it). To change a string, commit the new one to a free index and direct new sites
there, and reuse the old index only after the flows that used it have ended.

Counters wrap at 2^32. At one event per cycle they wrap in 3.9 s at 1.10 GHz, so the host reads them more often
than that.

Power
-----

The block's supply pins are the ends of its M9 straps on the north and south edges, about 56 for each net on each
edge. The chip grid must reach all of them. The specification's limit of 3% static drop per rail is the block's own
share, counted from those pins. The chip grid's drop up to the pins comes on top of it and is the chip's share.

Sign-off's IR check feeds the grid at these pins, the last 2 um of each M9 strap on both edges, with the
workload's power (167.59 mW on run R9). Run R9 reads 4.09% on VDD and 3.68% on VSS, at the tracker banks, so the
block does not yet keep to its share.

Hand-off views
--------------

``make views`` writes the views of the base revision into build/flow/views/base, and ``make views
VIEWS_REVISION=eco`` those of the ECO revision into build/flow/views/eco. Both start from the revision's routed
database and fail when a view cannot be written. The views are build products and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - omolon_tpr.gds
     - Layout, a copy of the revision's GDS. The SRAMs stay empty cells, since the kit's views have no layout.
   * - omolon_tpr.lef
     - Abstract (write_abstract_lef), with the signal pins on M5 and M7 and the supply pins on M9.
   * - omolon_tpr.v
     - Netlist without fill, decap and tap cells.
   * - omolon_tpr_slow.lib, _typical.lib, _fast.lib
     - Timing models (write_timing_model), each written in a session with only its corner's libraries and SPEF.
   * - omolon_tpr_slow.spef, _typical.spef, _fast.spef
     - Parasitics. Sign-off's extraction when the revision has one (logs/sources.txt says which), else the kit's
       rules.
   * - omolon_tpr_func.sdc, omolon_tpr_shift.sdc
     - The two sign-off modes, written out by OpenSTA with the port delays resolved.

The timing models come from the flow's SDC with two changes, made when the views are written:

- No driving cell on the inputs. write_timing_model would count the driver of clk into every arc, about 25 ps.
- No clk_axil. write_timing_model writes arcs only for clocks that enter at a port, and left the AXI4-Lite ports
  without any arc. Their registers are then timed on clk through the clock gate, and the chip times these ports
  with the multicycle form given above (setup 2, hold 1 on clk).

The models were written with the block's derates in force (5% OCV, 10% on the SRAMs), so the chip leaves the block's
cell out of its own derates. scan_en and scan_mode are free in the models, so the scan ports have arcs too. ``make
views`` ends with ``make views-check``, which fails when any clock-to-output arc of the fast model is over 70% of the
slow model's. On R9 the fast model read 58% to 66% of the slow one, and a fast model written with the slow corner also
loaded read 99.7% to 100%, since the slow corner's clock arrival had replaced the fast one's.

On run R9 the base views took 13 to 16 minutes on 2 threads, most of it in the five timing sessions of 1.5 to 4
minutes and 3 GB each (run V1).

The ECO revision's views need its routed database (build/eco/final.odb), its GDS (build/eco/final.gds) and, for
sign-off's parasitics, a sign-off run of the ECO configuration with its output in build/signoff/eco_full. None of them
exists yet, so ``make views VIEWS_REVISION=eco`` stops at the missing database.

ECO revision
------------

The ECO revision raises clk to 877 ps (1.14 GHz) on the routed base database, without resynthesis. Everything that
the chip sees is frozen with the base: the RTL and the netlist's logic, the ports and pins and so the pin order file,
the outline, the macros and their places, and the structure of the clock tree. Each round may only resize cells,
swap their threshold voltage, add buffers, inverter pairs and cloned gates, and swap like pins. All rounds together
may add, change or move at most 4,000 instances. Sign-off's ECO configuration holds a round to these rules against
the routed base (``make eco-frozen``) and to the same limits at 877 ps.

What changes for the chip:

- Every port budget is the same share of the shorter period (the specification, Port budgets, gives both), and the
  AXI4-Lite ports get 877 ps outside.
- The tree's cells and nets are kept, but resized and swapped flops change its loads, so the insertion delay is
  measured again on the ECO database, whose views carry it.
- The throughput target is 583.6 Gb/s at 877 ps.

The rounds are scripts in eco/, run by ``make eco`` on copies of the routed base, each with sign-off's parasitics of
its start. Round 1 (eco/round1.tcl) repairs slew, then swaps up to 2,500 LVT cells on failing paths to SLVT.

Done so far: round 1 as a dry run on run R9 (run ECO0). At 877 ps setup went from -457.4 to -340.8 ps, on the
session's own estimate, and the round changed 3,067 instances before any hold repair or routing. No ECO database has
been routed, sign-off has not been run on one, and no ECO views exist. Neither revision is signed off.
