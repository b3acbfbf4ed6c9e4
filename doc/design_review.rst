OMOLON-TPR design review
========================

The plan was reviewed before design work against the requirements alone. Its findings are DR-1 to DR-16. A second
review gave R2-1 to R2-5, whose fixes the specification has adopted. Each row names the bench run (``+test=NAME``)
or flow run that shows the case. A row stays planned until that test or run exists and passes.

Serious findings break the function, the rate or sign-off. Moderate ones cost latency, margin or a check.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-1
     - serious
     - With a running offset of 4, a beat with one site needs shift 4 for the bytes before the site and 8 for those
       after it. A beat with k sites has k + 1 such pieces, and one payload rotator per merge unit took two cycles
       for it.
     - A base payload rotator in the merge, so there are 2 x MERGE_UNITS + 1 rotators and a beat with up to
       MERGE_UNITS sites takes one cycle.
     - ``+test=merge``, nonzero running offset and MERGE_UNITS sites in one beat at full rate, MERGE_UNITS read from
       ID.
     - planned
   * - DR-2
     - serious
     - A 1-byte match replaced by a 64-byte string in two successive beats leaves 126 bytes for a residue of 63.
       Holding the input on the site count alone also let a growing segment produce more output beats than the
       output could take.
     - The input is held on bytes. The residue holds 63 + 63 x MERGE_UNITS bytes, and an input beat is taken only
       while fewer than 64 remain. The rate rules are stated per output beat.
     - ``+test=merge``, a +63 site in every beat and growing and shrinking segments, with cycle counts checked
       against the model.
     - planned
   * - DR-3
     - serious
     - A long segment with two sites in every beat runs at about half rate whatever MERGE_UNITS is, because the
       string store and the descriptor port supply one site per cycle.
     - None in the design, since the required single-port string store sets the limit. The limit of one site per
       cycle is stated in the specification, the integration notes and the README, and the queue absorbs bursts of 8.
     - ``+test=merge`` prints the measured rate as a listed limit. ``+test=workload`` keeps within the rule.
     - planned
   * - DR-4
     - serious
     - A core reset in mid-traffic flushes the descriptor queue, which had run ahead. Every later segment is then
       paired with another segment's descriptors for good, and fwd_out stops mid-segment with no way to tell.
     - A segment tag on fwd_in_tuser and on every descriptor, start of segment on fwd_in and fwd_out. The ingress
       re-pairs by tag, and a segment without its group passes unpaired and flagged.
     - ``+test=core_reset``, rst_n mid-segment with both streams running on, and a run with one group missing.
     - planned
   * - DR-5
     - serious
     - A core reset between the W and B transfers of a write stopped clk_axil, so B never came and the host hung.
       The AXI4-Lite outputs were unknown after power-up.
     - The divider is held only while both resets are asserted. The AXI4-Lite handshake flops reset only from
       axil_aresetn. In a core reset AWREADY and ARREADY are low, and a write caught by it ends with SLVERR.
     - ``+test=core_reset``, reset between W and B and between AR and R, and an access on the first clk_axil edge
       after the reset. ``+test=axil_reset``. The four-state reset simulation.
     - planned
   * - DR-6
     - serious
     - With P at the start of the step segment, 2^31 bytes without a step made every segment look old. A retransmit
       starting inside the step segment applied its step a second time.
     - P is the original point after the last applied site. A retransmit before P never writes the record. P moves
       up when W or more behind. The message model's 4-bit sequence space reaches wrap.
     - ``+test=tracker``, a far-ahead segment and a partial retransmit of the step segment. ``make model``.
     - planned
   * - DR-7
     - serious
     - Three shrinking steps with the middle segment lost. Duplicate acknowledgments below the last step point,
       mapped with D - S, acknowledged 10 bytes that never arrived, with no flag. SACK blocks stayed in rewritten
       numbering.
     - Below P + D the larger of D and D - S is subtracted, and the header is flagged inexact. The integration notes
       require SACK-permitted to be removed on rewritten flows.
     - ``+test=tracker``, a TCP host model with three stepping segments, the second dropped, and its
       acknowledgments checked.
     - planned
   * - DR-8
     - serious
     - A 9,216-byte segment with 374 one-byte sites, each replaced by 64 bytes, grows past the 512-beat buffer, which
       waits for the checksum, and the block deadlocks. A 40 KB TCP segment does the same.
     - Sites that would take the step past 1,023 bytes are rejected and the flow is lost, which bounds a rewritten
       segment at 160 beats. TCP segments over 9,216 bytes pass through, and pass-through segments leave without
       waiting for their end.
     - ``+test=limits``, the 374-site segment and a 40 KB segment.
     - planned
   * - DR-9
     - serious
     - Fed at bump points about 130 um apart, about 80 mW in 0.055 mm2 drops about 6% against the 3% limit. The
       platform gives M8 and M9 no resistance, so the flow's own analysis cannot run.
     - The supply pins are the M9 strap ends at the north and south edges, and the check is fed there. A 1.6 um M9
       mesh at 5.4 um pitch keeps the estimate at 2.1%. set_layer_rc for M8 and M9.
     - Power grid analysis on the floorplan with the stated macro power. The ir check on the routed base.
     - planned
   * - DR-10
     - moderate
     - The reverse path waited behind a burst of one-beat segments of one flow in its bank for as long as the burst
       lasted.
     - Changed by R2-4. Forward lookups keep priority, and a lookup that repeats the previous flow uses the forwarded
       record and leaves the port free, so such a burst costs the reverse path one cycle. A burst that alternates
       between flows of one bank still delays it. The requirements fix the latency only without contention.
     - ``+test=back_to_back``, flow 0 back to back with reverse headers of flow 8 (at most 6 cycles) and flow 1
       (5 cycles). ``make model``.
     - planned
   * - DR-11
     - moderate
     - After a core reset a segment that is not a SYN finds its record empty and is renumbered from 0 without a flag,
       so the receiver drops or misplaces its bytes.
     - The segment passes flagged flow lost, and an empty record stays empty until a SYN.
     - ``+test=core_reset``, flows at D not 0 before the reset. ``+test=tracker``.
     - planned
   * - DR-12
     - moderate
     - The divider phase output changes on every core edge but was budgeted at 50% of clk_axil, leaving 0 ps.
     - Named clkdiv_phase, a core-domain register timed against clk_core with 50% outside.
     - Early sign-off port budgets on the first synthesized netlist.
     - planned
   * - DR-13
     - moderate
     - Counters and status in the clk_axil domain miss every one-cycle core event on the other phase, and a clk_axil
       strobe acts twice in the core. Timing passes.
     - Counters and sticky status stay in the core domain. clk_axil strobes into the core are qualified by the
       divider phase.
     - ``+test=registers``, events on even and odd core edges, back-to-back counted events read over AXI4-Lite.
     - planned
   * - DR-14
     - moderate
     - The size estimate left out the hold padding of about 2,200 macro inputs and undercounted the flops, which
       gives 55,000 to 70,000 placed instances at MERGE_UNITS = 2 against 48,000.
     - A per-unit estimate in the specification, about 65,000 at MERGE_UNITS = 2. MERGE_UNITS is set from the first
       synthesis, hold buffers are counted after CTS, and the channels keep room for them.
     - First synthesis report per unit. Hold buffer count after CTS in the run records.
     - planned
   * - DR-15
     - moderate
     - The sketch had the 256x256 pairs back to back and the eight banks facing two channels, which the kit's
       one-sided M4 pins do not allow.
     - Pairs MY then R0 face a shared channel. The tracker row is four pairs with four channels, 123 um long.
     - Floorplan check in CI (pin sides, keep-outs, orientations) and global route of the floorplan.
     - planned
   * - DR-16
     - moderate
     - With scan_en held at 1 in the flow's SDC, OpenSTA passes no edge through the clock gates, and gated registers
       are never repaired for hold in shift.
     - The flow's SDC leaves scan_en and scan_mode free, and only the sign-off shift mode sets them.
     - Flow shift hold at FF after CTS, compared with the sign-off shift slack at FF.
     - planned
   * - R2-1
     - serious
     - A flow takes a +10 step at 1,000 and a +5 step at 2,000 before the first is acknowledged (D = 15, S = 5). A
       retransmit from 900 needs offset 0 and gets D - S = 10, and acknowledgments below the second point are mapped
       with the same error. Nothing was flagged.
     - State stepped, set when a step is applied while S is not 0. In it, forward segments before P are flagged
       stale and acknowledgments below P + D inexact.
     - ``+test=tracker``. ``make model``.
     - planned
   * - R2-2
     - serious
     - A segment [1,000, 1,100) with a +10 site ending at 1,040 set P = 1,100. A re-segmented retransmit from 1,060
       lies after the site and needs D, but lay before P and got D - S, landing 10 bytes early.
     - P is E, the original point just after the last applied site.
     - ``+test=tracker``, a re-segmented retransmit that starts after the site. ``make model``.
     - planned
   * - R2-3
     - serious
     - Pairing dropped any group whose tag differed from the segment's. With one group missing, the next segment's
       group looked wrong and was dropped, and so on for every later segment, so nothing was rewritten again until a
       reset.
     - Tags are consecutive modulo 256 and compared as a signed difference. An older group is dropped, a newer one
       stays at the head, and the segment passes unpaired but is still renumbered.
     - ``+test=core_reset``, one group missing. ``+test=random``.
     - planned
   * - R2-4
     - serious
     - With the DR-10 fix, one-beat segments of one flow at one per cycle and reverse headers for the same bank in
       every cycle made every second forward lookup wait. The two-entry queue filled, and the forward path fell to
       half rate.
     - Forward lookups have priority on a bank's read port. A lookup that repeats the previous flow uses the
       forwarded record and frees the port, and the reverse path reads in any cycle in which no forward lookup reads
       its bank.
     - ``+test=back_to_back``. ``make model``.
     - planned
   * - R2-5
     - moderate
     - Each synchronizer's second flop drove its domain's reset directly. The release then reached about 17,000 flops
       through a deep buffer tree in the same cycle, leaving the synchronizer little time to settle, and an unscanned
       flop with a test bypass drove the largest net of the block.
     - Two plain flops in the domain follow each synchronizer, and the second drives the reset tree.
     - ``+test=core_reset``, ``+test=axil_reset``. The four-state reset simulation and the scan shift simulation.
     - planned

The review also worked through, and found sound, the tracker's one-cycle loop with back-to-back segments of one flow,
the egress buffer's even and odd schedule, the per-beat checksum, the outline arithmetic, the north pin count against
the edge, and the port budgets against registered ports.
