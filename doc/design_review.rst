OMOLON-TPR design review
========================

The plan was reviewed before design work against the requirements alone, which gave DR-1 to DR-16. A second review
gave R2-1 to R2-5, whose fixes the specification has adopted. The Murphi models of the flow tracker gave M-1 to M-8,
the RTL and its testbench gave I-1 and I-2, and the gate-level simulation of the routed base gave I-3. Each row names
the testbench run (``+test=NAME``) or flow run that shows the case.

The status says where each row stands on the current RTL, which is built with MERGE_UNITS = 1:

- passes, when the named run exists and passes (nine of the ten testbench runs pass, and ``+test=workload`` fails)
- planned, when the named flow or sign-off run has not been made yet
- open, when the fault is still in the design
- none in the block, when the case is left to the host or the packet pipeline

Serious findings break the function, the rate or sign-off. Moderate ones cost latency, margin or a check.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 28 16 14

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
     - ``+test=merge``, running offset 4 and then MERGE_UNITS and MERGE_UNITS + 1 sites in one beat, MERGE_UNITS read
       from ID.
     - Passes (``+test=merge``) at MERGE_UNITS = 1, the only value built.
   * - DR-2
     - serious
     - A 1-byte match replaced by a 64-byte string in two successive beats leaves 126 bytes for a residue of 63.
       Holding the input on the site count alone also let a growing segment produce more output beats than the
       output could take.
     - The input is held on bytes. The residue holds 63 + 63 x MERGE_UNITS bytes, and an input beat is taken only
       while fewer than 64 remain. The rate rules are stated per output beat.
     - ``+test=merge``, a +63 site in every beat, a -63 site in every beat and the two in turn, with cycle counts
       checked against the model.
     - Passes (``+test=merge``).
   * - DR-3
     - serious
     - A long segment with two sites in every beat runs at about half rate whatever MERGE_UNITS is, because the
       string store and the descriptor port supply one site per cycle.
     - None in the design, since the required single-port string store sets the limit. The limit of one site per
       cycle is stated in the specification, the integration notes and the README, and the queue absorbs bursts of 8.
     - ``+test=merge``, two sites in every beat of a 64-beat segment, with the measured rate printed against the
       listed limit.
     - Passes (``+test=merge``).
   * - DR-4
     - serious
     - A core reset in mid-traffic flushes the descriptor queue, which had run ahead. Every later segment is then
       paired with another segment's descriptors for good, and fwd_out stops mid-segment with no way to tell.
     - A segment tag on fwd_in_tuser and on every descriptor, start of segment on fwd_in and fwd_out. The ingress
       re-pairs by tag, and a segment without its group passes unpaired and flagged.
     - ``+test=core_reset``, rst_n mid-segment with both streams running on, a segment cut on fwd_out, and a run
       with one group missing.
     - Passes (``+test=core_reset``).
   * - DR-5
     - serious
     - A core reset between the W and B transfers of a write stopped clk_axil, so B never came and the host hung.
       The AXI4-Lite outputs were unknown after power-up.
     - The divider is held only while both resets are asserted. The AXI4-Lite handshake flops reset only from
       axil_aresetn. In a core reset AWREADY and ARREADY are low, and a write caught by it ends with SLVERR.
     - ``+test=core_reset``, reset at each point from request to response of a write and of a read, and accesses
       taken on the first clk_axil edge after the reset. ``+test=axil_reset``. The four-state reset simulation.
     - Passes (``+test=core_reset``, ``+test=axil_reset``, ``make xprop``). The power-up case is I-3.
   * - DR-6
     - serious
     - With P at the start of the step segment, 2^31 bytes without a step made every segment look old. A retransmit
       starting inside the step segment applied its step a second time.
     - P is the original point after the last applied site. A retransmit before P never writes the record. P moves
       up when W or more behind. The message model's 4-bit sequence space reaches wrap.
     - ``+test=tracker``, a far-ahead segment and partial retransmits of the step segment. ``make model``.
     - Passes (``+test=tracker``). ``make model`` finds no error.
   * - DR-7
     - serious
     - Three shrinking steps with the middle segment lost. Duplicate acknowledgments below the last step point,
       mapped with D - S, acknowledged 10 bytes that never arrived, with no flag. SACK blocks stayed in rewritten
       numbering.
     - Below P + D the larger of D and D - S is subtracted, and the header is flagged inexact. The integration notes
       require SACK-permitted to be removed on rewritten flows.
     - ``+test=tracker``, a TCP host model with three stepping segments, the second dropped, and its
       acknowledgments checked.
     - Passes (``+test=tracker``).
   * - DR-8
     - serious
     - A 9,216-byte segment with 374 one-byte sites, each replaced by 64 bytes, grows past the 512-beat buffer, which
       waits for the checksum, and the block deadlocks. A 40 KB TCP segment does the same.
     - Sites that would take the step past 1,023 bytes are rejected and the flow is lost, which bounds a rewritten
       segment at 160 beats. TCP segments over 9,216 bytes pass through, and pass-through segments leave without
       waiting for their end.
     - ``+test=limits``, the 374-site segment and a 40 KB segment.
     - Passes (``+test=limits``).
   * - DR-9
     - serious
     - Fed at bump points about 130 um apart, about 80 mW in 0.055 mm2 drops about 6% against the 3% limit. The
       platform gives M8 and M9 no resistance, so the flow's own analysis cannot run.
     - The supply pins are the M9 strap ends at the north and south edges, and the check is fed there. A 1.6 um M9
       mesh at 5.4 um pitch keeps the estimate at 2.1%. set_layer_rc for M8 and M9.
     - Power grid analysis on the floorplan with the stated macro power (``make ir``). The ir check on the routed
       base.
     - ``make ir`` ran (run IR1): 4.73% worst drop, over the limit, with each SRAM's power put on the taps within
       10 um of it because the analysis gave no usable result with the SRAMs on the net. Open until the ir check
       on the routed base.
   * - DR-10
     - moderate
     - The reverse path waited behind a burst of one-beat segments of one flow in its bank for as long as the burst
       lasted.
     - Changed by R2-4. Forward lookups keep priority, and a lookup that repeats the previous flow uses the forwarded
       record and leaves the port free, so such a burst costs the reverse path one cycle. A burst that alternates
       between flows of one bank still delays it. The requirements fix the latency only without contention.
     - ``+test=back_to_back``, flow 0 back to back with reverse headers of flow 8 (at most 6 cycles) and flow 1
       (5 cycles). ``make model``.
     - Passes (``+test=back_to_back``).
   * - DR-11
     - moderate
     - After a core reset a segment that is not a SYN finds its record empty and is renumbered from 0 without a flag,
       so the receiver drops or misplaces its bytes.
     - The segment passes flagged flow lost, and an empty record stays empty until a SYN.
     - ``+test=core_reset``, flows at D not 0 before the reset. ``+test=tracker``, a flow that never sent a SYN.
     - Passes (``+test=core_reset``, ``+test=tracker``).
   * - DR-12
     - moderate
     - The divider phase output changes on every core edge but was budgeted at 50% of clk_axil, leaving 0 ps.
     - Named clkdiv_phase, a core-domain register timed against clk_core with 50% outside.
     - Early sign-off port budgets on the placed database (``signoff run --early``, in CI).
     - Passes (``signoff run --early`` on the placed database of run P4: sdc, constrained and exceptions pass).
   * - DR-13
     - moderate
     - Counters and status in the clk_axil domain miss every one-cycle core event on the other phase, and a clk_axil
       strobe acts twice in the core. Timing passes.
     - Counters and sticky status stay in the core domain. clk_axil strobes into the core are qualified by the
       divider phase.
     - ``+test=registers``, events on even and odd core edges, back-to-back counted events read over AXI4-Lite.
     - Passes (``+test=registers``).
   * - DR-14
     - moderate
     - The size estimate left out the hold padding of about 2,200 macro inputs and undercounted the flops, which
       gives 55,000 to 70,000 placed instances at MERGE_UNITS = 2 against 48,000.
     - The specification gives the measured count per unit. MERGE_UNITS = 1 and clock gates on the wide registers
       bring synthesis to 96,439 cells, inside the specification's limit of 144,000 but about twice the planned
       placed count. Hold buffers are counted after CTS, and the channels keep room for them.
     - Synthesis per unit, runs S1 to S3. Placed count from the placement runs, and hold buffer count after CTS,
       in the run records.
     - Synthesis measured (S1 to S3). Placed count measured (P3: 114,209 with taps), 2.4 times the plan. Hold
       buffer count planned (after CTS).
   * - DR-15
     - moderate
     - The sketch had the 256x256 pairs back to back and the eight banks facing two channels, which the kit's
       one-sided M4 pins do not allow.
     - Pairs MY then R0 face a shared channel. The tracker row is four pairs with four channels, 123 um long.
     - Floorplan check in CI (``make check-floorplan``, with pin sides, keep-outs and orientations) and global
       route of the floorplan.
     - ``make check-floorplan`` passes on run P4 and refuses a copy with a macro turned R180 (in CI). A global
       route of run P0's placement gave no overflow at 40.8% usage; no global route of a later placement has been
       run.
   * - DR-16
     - moderate
     - With scan_en held at 1 in the flow's SDC, OpenSTA passes no edge through the clock gates, and gated registers
       are never repaired for hold in shift.
     - The flow's SDC leaves scan_en and scan_mode free, and only the sign-off shift mode sets them.
     - Flow shift hold at FF after CTS, compared with the sign-off shift slack at FF.
     - Planned (CTS run and sign-off shift mode).
   * - R2-1
     - serious
     - A flow takes a +10 step at 1,000 and a +5 step at 2,000 before the first is acknowledged (D = 15, S = 5). A
       retransmit from 900 needs offset 0 and gets D - S = 10, and acknowledgments below the second point are mapped
       with the same error. Nothing was flagged.
     - State stepped, set when a step is applied while the old S is not 0 or with more than one site, and kept
       through later steps until a SYN or the move of P. In it, forward segments before P are flagged stale and
       acknowledgments below P + D inexact.
     - ``+test=tracker``, two steps and retransmits and acknowledgments on both sides of P + D. ``make model``.
     - Fixed. Passes (``+test=tracker``).
   * - R2-2
     - serious
     - A segment [1,000, 1,100) with a +10 site ending at 1,040 set P = 1,100. A re-segmented retransmit from 1,060
       lies after the site and needs D, but lay before P and got D - S, landing 10 bytes early.
     - P is E, the original point just after the last applied site.
     - ``+test=tracker``, re-segmented retransmits from behind, at and before the site. ``make model``.
     - Fixed. Passes (``+test=tracker``).
   * - R2-3
     - serious
     - Pairing dropped any group whose tag differed from the segment's. With one group missing, the next segment's
       group looked wrong and was dropped, and so on for every later segment, so nothing was rewritten again until a
       reset.
     - Tags are consecutive modulo 256 and compared as a signed difference. An older group is dropped, a newer one
       stays at the head, and the segment passes unpaired but is still renumbered.
     - ``+test=core_reset``, one group missing and groups flushed by a reset. ``+test=random``.
     - Fixed. Passes (``+test=core_reset``, ``+test=random``).
   * - R2-4
     - serious
     - With the DR-10 fix, one-beat segments of one flow at one per cycle and reverse headers for the same bank in
       every cycle made every second forward lookup wait. The two-entry queue filled, and the forward path fell to
       half rate.
     - Forward lookups have priority on a bank's read port. A lookup that repeats the previous flow uses the
       forwarded record and frees the port, and the reverse path reads in any cycle in which no forward lookup reads
       its bank.
     - ``+test=back_to_back``. ``make model``.
     - Fixed. Passes (``+test=back_to_back``).
   * - R2-5
     - moderate
     - Each synchronizer's second flop drove its domain's reset directly. The release then reached about 17,000 flops
       through a deep buffer tree in the same cycle, leaving the synchronizer little time to settle, and an unscanned
       flop with a test bypass drove the largest net of the block.
     - Two plain flops in the domain follow each synchronizer, and the second drives the reset tree.
     - ``+test=core_reset``, ``+test=axil_reset``. The four-state reset simulation and the scan shift simulation.
     - Fixed in the RTL. Passes (``+test=core_reset``, ``+test=axil_reset``). The two simulations are not built yet.
   * - M-1
     - serious
     - Two sites in one segment make two steps. A re-segmented retransmit that starts between them needs the delta
       after the first site only, and got D - S, or D when the sites cancel to T = 0, unflagged.
     - More than one applied site makes a step even at T = 0, with P after the last site, and makes the flow stepped.
     - ``+test=tracker``, two sites in one segment and a retransmit from between them, also on a SYN. ``make model``.
     - Passes (``+test=tracker``).
   * - M-2
     - serious
     - After a step of two sites that leaves S = 0, a later one-site step saw S = 0 and returned the flow to
       tracking, so the retransmit from between the first two sites went out unflagged.
     - A stepped flow stays stepped through later steps. Only a SYN, or the move of P when s - P is W or more in a
       segment without a step, returns it to tracking, since all data before P is then acknowledged.
     - ``+test=tracker``, the case above followed by a -5 site, and a segment W past P. ``make model``.
     - Passes (``+test=tracker``).
   * - M-3
     - serious
     - In state stepped, with a segment lost behind the block and -10 steps in the two after it, the receiver's
       acknowledgment of the lost segment's start is mapped 10 bytes past it and covers data that never arrived.
     - None in the block, since the record holds only the last step. The acknowledgment is flagged inexact, and the
       integration notes require the host to hold back every inexact acknowledgment.
     - ``+test=tracker``, acknowledgment 1001 leaving as 1011, inexact. ``make model``.
     - None in the block. The flag passes (``+test=tracker``).
   * - M-4
     - serious
     - A stepped flow that lost data from before its earlier step never recovers. Every retransmit of that data gets
       D - S, which misses the earlier step.
     - None in the block. Every such retransmit is flagged stale, and the integration notes have the host end the
       flow.
     - ``+test=tracker``, three retransmits of the lost segment, each stale. ``make model``.
     - None in the block. The flag passes (``+test=tracker``).
   * - M-5
     - serious
     - A segment with a site that is lost or overtaken before it reaches the block leaves every later segment of its
       flow numbered without that step, and nothing is flagged.
     - None in the block, which never sees that step. The integration notes require the packet pipeline to deliver
       every segment with a site ahead of all later data of its flow.
     - None at the block's ports. The message model leaves such segments out.
     - None in the block.
   * - M-6
     - serious
     - The forwarded record belongs to the newest lookup however old. After a core reset, the first lookup after the
       sweep that repeats the last flow before the reset took the old record instead of the empty one.
     - The core reset marks the forwarded record invalid.
     - ``+test=core_reset``, a SYN with a site as the last lookup before the reset, then a data segment of that flow,
       which must carry flow lost. ``make model``.
     - Passes (``+test=core_reset``).
   * - M-7
     - serious
     - A reverse read of a flow whose record is written at its read edge or at its capture edge took the bank's old
       record.
     - The reverse read takes the loop's new record when the lookup in the loop at its capture edge has its flow, and
       the forwarded record when the newest lookup past the input stage at its read edge had its flow.
     - ``+test=back_to_back``, one-beat segments of a stepping flow mixed with a second flow of its bank and a
       reverse header of the stepping flow in every cycle. ``make model``.
     - Passes (``+test=back_to_back``).
   * - M-8
     - serious
     - No ready stalls the stages behind the bank read, so with rev_out_ready low a header granted its read with five
       headers already behind the input stage was lost.
     - A header is granted its read only while at most four headers are in the read, record, adjust and output
       stages and the queue, and four entries queue behind the output register. rev_in_ready falls meanwhile.
     - ``+test=backpressure``, rev_in_valid in every cycle with rev_out_ready low for 20 cycles. ``make model``.
     - Passes (``+test=backpressure``).
   * - I-1
     - serious
     - The workload run gives egress_gbps 562.36 against 563.0, with 47 idle fwd_out cycles. The egress metadata
       queue holds 16 segments and its ready falls at 13 in use. One-beat segments queue behind a 160-beat rewritten
       segment that waits for its last beat, the queue fills, and fwd_in_tready falls.
     - Metadata entries cut to 69 bits behind clock gates and the depth raised to 96. The specification's Rates
       section states the rule this gives: at most 91 one-beat segments may follow a 160-beat rewritten segment
       at full rate. The full worst case needs about 169 entries, about 19,000 cells more.
     - ``+test=workload`` (563.26 Gb/s, no idle cycle). No run yet sends more than 91 one-beat segments behind a
       long rewritten segment.
     - Workload passes. The requirement's rate for any segment mix is still open.
   * - I-2
     - moderate
     - The specification's port budgets assume that every ready comes from a register through at most a buffer, and
       the ports and registers description called fwd_in_tready and rev_in_ready registered. In the RTL both are
       formed in the cycle by logic from core-domain flops, through the pairing compare in the ingress and the bank
       read grant in the reverse path.
     - rev_in_ready comes from a flop, with a skid register in front of the reverse input stage, since the whole
       sign-off on R9 read -143.9 ps on it from the tracker's bank read grant. fwd_in_tready is open, and the ports
       and registers description gives it as formed in the cycle from core-domain flops, with no input port in its
       logic.
     - Early sign-off port budgets and the first placement's timing. Sign-off's output budgets on a layout with
       the registered rev_in_ready. ``+test=back_to_back``, ``+test=backpressure`` and ``make reverse-latency`` for
       the skid register.
     - rev_in_ready fixed in the RTL (run A2), the testbench runs and ``make reverse-latency`` pass; not yet timed
       in a layout. fwd_in_tready open.
   * - I-3
     - serious
     - At power-up both resets are asserted, so the divider is held and clk_axil has no edge. axil_reset and every
       flop behind it keep their power-up values through the reset, and the first clk_axil edge after the release
       loads axil_reset with the stage flop's old value. In the gate-level run with seed3 the handshake flops were
       never reset, axil_bvalid and axil_awready were high through the reset window, and B was valid with no write
       at cycle 18.
     - clk_axil stays stopped in that reset. The AXI4-Lite readies and valids are also gated with the AXI4-Lite
       synchronizer's output, which asserts without a clock, and the commit and register-write strobes with that
       output taken through a two-flop core synchronizer. The handshake flops are cleared at the third clk_axil edge after the divider
       restarts, while axil_reset still holds.
     - ``make xprop``: AXI4-Lite outputs judged from the first edge of the power-up reset and low in every
       AXI4-Lite reset, once with the clock gate's latch unknown and once closed. Gate-level simulation of a new
       netlist.
     - Fixed in the RTL (run A1). xprop fails on the RTL before the fix and passes after it. The gate-level run
       needs a new netlist. The change was reviewed once from the requirements and the changed plan (R3-1 below).

The review also worked through, and found sound, the tracker's one-cycle loop with back-to-back segments of one flow,
the egress buffer's even and odd schedule, the per-beat checksum, the outline arithmetic, the north pin count against
the edge, and the port budgets against registered ports. I-2 showed that two ready outputs of the RTL were
not registered.

Reset change of I-3
-------------------

We reviewed the change of I-3 against the requirements and the specification's sections Clocks and modes and Resets,
with the reset and AXI4-Lite rows of the ports and registers description. Below, e1, e2 and e3 are the first three
clk_axil edges after the divider restarts, or after the fall of axil_aresetn when clk_axil runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 28 16 14

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
     - Status
   * - R3-1
     - serious
     - Power-up with axil_aresetn released before rst_n or at the same edge. The synchronizer output is released at
       e2 and stops gating the readies and valids, but the handshake flops are cleared only at e3. At e2 they were
       clocked with axil_reset still at the first plain flop's power-up value, so for the cycle from e2 to e3 the
       outputs come from flops that were never reset and nothing gates them. With awvalid high, an AW transfer takes
       place at the port at e3 and is cleared inside, and the write never gets B. A bvalid that powered up at 1
       gives a B with no write at e3. An axil_aresetn pulse that falls and rises between two clk_axil edges opens
       the same cycle with the live handshake state, since the synchronizer is released at e2 and axil_reset clears
       the flops at e3.
     - The RTL gates every ready and valid with axil_reset as well as with the synchronizer output, and
       axil_reset is asserted from e2, so the cycle from e2 to e3 is gated. The plan left out the axil_reset term;
       the Resets section now states it, and the pulse between two edges.
     - Bench run power_up_reset (releases in seven orders, a write and a read from the first clk_axil edge after
       each). A pulse of axil_aresetn between two clk_axil edges is not yet run.
     - Open.

We also worked through power-up with axil_aresetn released after rst_n, each reset alone, a core reset and an
AXI4-Lite reset in mid-transfer, the second reset asserted while clk_axil runs, the restart of clk_axil and its first
edges, the phase-qualified strobes against the core-domain copy, and scan mode with the synchronizers bypassed. None
of them failed. The plan does not say whether a commit that waits for the string store port takes the staging bytes,
index and length into the core at its strobe, so we could not decide whether such a commit stays whole through an
AXI4-Lite reset.
