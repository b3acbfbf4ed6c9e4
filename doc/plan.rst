OMOLON-TPR specification
========================

OMOLON-TPR rewrites TCP payloads for one 400GbE port. IPv4/TCP segments arrive as 64-byte beats, and the match
engine sends a group of rewrite descriptors for each of them. The block replaces every described byte range with a
string from its own table, renumbers the flow's sequence numbers so that both hosts stay consistent, recomputes the
checksums and sends the segment on. A reverse stream of TCP header fields from the other direction has its
acknowledgment numbers mapped back into the sender's numbering. A 32-bit AXI4-Lite port loads the strings and reads
the counters.

The ports, the registers and the outcome wherever two requests meet on one resource are given in the ports and
registers description. The integration notes say what the surrounding chip must do.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``tpr_ingress``
     - Register slice on fwd_in, segment framing, pairing with descriptor groups by tag, IPv4/TCP header parse with a
       one-beat lookahead, rewritable or pass-through decision.
   * - ``tpr_desc_queue``
     - Takes one descriptor per cycle, reads its string and length, queues up to 8 sites with their 64 string bytes.
   * - ``tpr_strings``
     - String store (two 64x256 macros, bytes 0 to 31 and 32 to 63 of each string), 64-entry length table, commit
       from the AXI4-Lite unit.
   * - ``tpr_merge``
     - Assigns sites to merge units, keeps the running offset and the residue, holds the input when the residue is
       full, emits full output beats. Holds the base payload rotator.
   * - ``tpr_merge_unit``
     - One site per beat. Payload rotator for the bytes after its site, replacement rotator, byte select.
       MERGE_UNITS copies.
   * - ``tpr_checksum``
     - One's-complement sum of each output beat, accumulated per segment, and the tracker lookup at the segment's
       last beat.
   * - ``tpr_tracker``
     - Flow records in eight 128x64 banks, the read, adjust and write loop, the reset sweep, the read port shared
       with the reverse path.
   * - ``tpr_egress``
     - Egress buffer of four 256x256 macros, metadata for 169 segments, header patch, output register slice.
   * - ``tpr_reverse``
     - Acknowledgment adjust and checksum patch on the reverse stream.
   * - ``tpr_axil``
     - AXI4-Lite slave in the clk_axil domain. Staging buffer, string select and commit, register reads.
   * - ``tpr_counters``
     - Counters, sticky interrupt status, interrupt enable and irq, all in the core domain.
   * - ``tpr_clock_reset``
     - clk_axil divider and its clock gate, clkdiv_phase, reset synchronizers, test bypasses.

MERGE_UNITS is the only parameter at the top (1 to 3). The first synthesis set it to 1 (see Size).

Segments
--------

A segment is one IPv4 packet that starts at byte 0 of its first beat, with no link header. It holds the IPv4
header (IHL x 4 bytes), the TCP header (data offset x 4 bytes) and the payload. The payload length is
Lp = IP total length - IHL x 4 - data offset x 4. The IP total length is trusted.

A segment is rewritable when all of the following hold:

- version 4, IHL at least 5, protocol 6
- MF clear and fragment offset 0
- TCP data offset at least 5
- IHL x 4 + data offset x 4 at most the total length
- total length at most 9,216 bytes

Any other segment is passed through. It leaves with the same bytes, carries the pass-through flag, gets no tracker
lookup and has its descriptor group paired and discarded. It is read out of the egress buffer without waiting for its
last beat, so a pass-through segment of any length (a 40 KB TCP segment, for one) never deadlocks the buffer.

A segment whose byte count differs from its IP total length is outside this specification. Its output is undefined,
but the block does not hang, and the next segment is handled normally.

Pairing
~~~~~~~

Tags are consecutive modulo 256 in segment order, and the descriptor stream carries the same sequence. Every segment
has one group, which ends with ``last``. A segment without sites has a group of one no-site descriptor.

When the first beat of a segment reaches the ingress, it waits until a group head is available. It then takes
d = (group tag - segment tag) mod 256 as a signed 8-bit number:

- If d = 0, the segment is paired and the group's sites are applied.
- If d < 0, the group is older. It is dropped whole (counter GROUPS_DROPPED) and the next head is compared.
- If d > 0, the group is newer and stays at the head. The segment passes unpaired. A rewritable unpaired segment is
  still renumbered (tracker lookup with step 0) and its checksum recomputed, but no site is applied.

After a core reset the ingress drops beats up to the next beat with start of segment set.

Sites and rewrite
~~~~~~~~~~~~~~~~~

A site is given by its offset from the first payload byte, its matched length and a string index. The sites of a
group must satisfy these rules, in order:

- the matched length is 1 to 64
- sites are in offset order and do not overlap (offset at least the previous applied site's offset plus length)
- offset + length is at most Lp
- the running step T + (L - length) stays within -1,023 to +1,023, where L is the string's length

The first site that breaks a rule is not applied, and neither is any later site of that segment. The segment gets
the site-rejected flag, the rest of it passes as it came, and the flow becomes lost. Sites applied before the
rejected one stay applied.

A site replaces the bytes [payload start + offset, payload start + offset + length) by the first L bytes of its
string. L is 0 to 64, and a string of length 0 deletes the matched bytes. The segment's step is T = sum of
(L - length) over its applied sites. The rewrite then changes these fields, and no other:

- IP total length becomes the old length + T, and the IP header checksum is updated incrementally (RFC 1624,
  Computation of the Internet Checksum via Incremental Update)
- the sequence number s becomes s + offset, with the offset from the flow tracker
- the TCP checksum is computed afresh over the rewritten TCP header and payload with the pseudo-header (new TCP
  length) and the renumbered sequence number.

The incoming TCP checksum is not checked. A segment corrupted upstream therefore leaves with a valid TCP checksum. The
urgent pointer and all options are left as they are.

Rates
-----

The merge emits one 64-byte output beat per cycle while the input keeps up, and there is no bubble at segment
boundaries. The rate rules are:

- A beat with k sites starting in it, k > MERGE_UNITS, holds the input for k - MERGE_UNITS cycles.
- A segment that grows needs more output beats than input beats, and its input is slowed. A segment that shrinks
  leaves gaps in the output.
- The descriptor port takes one descriptor per cycle and the single-port string store reads one string per cycle.
  Sustained traffic is therefore limited to one site per cycle (one descriptor per cycle, counting the no-site
  descriptor of a segment without sites).
- The descriptor queue absorbs bursts of up to 8 sites.

The sustained limit comes from the required memories, not from MERGE_UNITS. A long segment with two sites in every
beat runs at half rate whatever MERGE_UNITS is.

At one beat per cycle the block carries 512 bits x 1.10 GHz = 563.2 Gb/s, or 583.8 Gb/s at 1.14 GHz. The testbench's
workload run prints ``FIGURE egress_gbps`` = 512 x fwd_out beats / (cycles x period in ns), counted from the first to
the last fwd_out beat with fwd_out_tready held at 1. The goal is 563.0 at 909 ps, against 563.26 for a perfect run.
The margin is therefore 0.046% of the cycles, which is 10 idle cycles in a 22,000-cycle run.

A rewritten segment leaves the egress buffer only when its last beat, checksum and tracker result are in. The output's
lag behind the input is therefore set by the longest rewritten segment so far. Every rewritten segment that is
longer than all before it adds the difference in beats once as idle output cycles. Over a run the output loses the
longest rewritten segment's length minus the first one's, and one cycle more when a later segment meets R = 5 after a
first that met R = 4 (R is the wait from a rewritten segment's last beat in to its first beat out, below). A workload
that starts with its longest segment therefore keeps one beat per cycle apart from that one cycle.

The egress keeps metadata for 169 segments. A segment holds its entry from the arrival of its first beat until its
last beat has left the buffer macros and its finalize has completed, and fwd_in_tready falls when 167 are in use,
because the ready is registered and three entries must cover the beats already on their way. The count comes from the
case that holds the most entries with fwd_out ready, a rewritten segment of the largest length L = 160 beats followed
by one-beat segments that arrive one per cycle:

- The rewritten segment's first beat is read in the read cycle after its finalize. From the arrival of its last beat
  to the departure of its first, the checksum, the tracker result, the two finalize stages and the wait for a read
  cycle take R = 5 cycles, or 4 with the other cycle parity.
- Its last beat leaves the macros L cycles after its first. One segment arrives in each of those cycles, so at most
  L + R = 165 one-beat segments stand behind the rewritten one, 166 entries in all. The RTL reaches exactly 166 in
  simulation, with 165 at the other parity.
- From then on the output leaves one beat per cycle as the input arrives, so the count stops growing. Every later
  segment is already L + R cycles behind the input, and no rewritten segment of at most 160 beats makes the output
  wait again, apart from the one cycle that R = 5 adds after R = 4.
- Segments of two beats or more hold fewer entries over the same cycles. The 166 segments hold 165 beats of the
  512, so the buffer does not bound the count while fwd_out is ready. When fwd_out is not ready, either limit can stop
  the input.

Hence 166 + 3 = 169 entries, and one beat per cycle holds for any mix of segments with fwd_out ready, within the rate
rules above. Behind a 160-beat rewritten segment, fwd_in_tready falls only in the cycles that the segment's growth
costs, however many one-beat segments follow.

An entry holds 73 bits of flops behind three clock gates: flow, pass-through, unpaired and IHL at the first beat, the
byte count of the last beat, and offset, step, TCP checksum and four flags at the finalize. Every field is needed
by a one-beat segment too, since such a segment can be rewritten, so the entry is not split by segment length.
A synthesis of tpr_egress alone (Yosys and ABC at the slow corner, outside the flow) gives 40,049 cells at
169 entries against 29,321 at 96, about 147 cells an entry with its share of the take's record select.

Flow tracker
------------

The tracker holds one 64-bit record for each of 1,024 flows. Flow f lives in bank f[2:0], row f[9:3].

.. list-table:: Flow record
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 63:62
     - State: 0 empty, 1 tracking, 2 lost, 3 stepped (tracking, but a retransmit before P may need a step that the
       record no longer holds)
   * - 61:51
     - S, the last step, signed 11 bits
   * - 50:32
     - D, the cumulative delta, signed 19 bits
   * - 31:0
     - P, the original sequence number just after the last applied site of the last step, from which D applies

Every rewritable segment, paired or unpaired, is looked up once, when its last beat has left the merge. The lookup
carries:

- s, the original sequence number, and the SYN bit
- T, the segment's step
- whether more than one site was applied
- E, the position just after the last applied site in original numbering (s + SYN + end offset of that site)
- whether a site was rejected

A segment makes a step when T is not 0 or when more than one site was applied, and E is used only for such a
segment. Differences of sequence numbers are taken modulo 2^32 as signed 32-bit numbers, and W = 2^30, the largest
TCP window. The first row that matches applies.

.. list-table:: Lookup rules
   :header-rows: 1
   :widths: 22 12 16 50

   * - Condition
     - Offset
     - Flags
     - Record
   * - SYN
     - 0
     - flow lost if a site was rejected
     - State stepped if more than one site was applied, else tracking, and lost if a site was rejected. D = S = T.
       P = E if the segment makes a step, else s + 1 + Lp.
   * - State empty or lost
     - 0
     - flow lost
     - Unchanged. An empty record stays empty until a SYN.
   * - Site rejected
     - as the rows below
     - flow lost, and stale as the rows below
     - State lost.
   * - s - P >= 0 and D + T fits in 19 bits
     - D
     - none
     - If the segment makes a step, S = T, D = D + T and P = E. The state becomes stepped if it was stepped, if the
       old S is not 0 or if more than one site was applied, and stays tracking otherwise. Without a step and with
       s - P >= W, P = s, S = 0 and the state becomes tracking.
   * - s - P >= 0 and D + T does not fit
     - D (old)
     - flow lost
     - State lost.
   * - -W < s - P < 0
     - D - S
     - stale in state stepped
     - Unchanged.
   * - s - P <= -W
     - D - S
     - stale
     - Unchanged.

A retransmit before P never writes the record, so a retransmitted step is never applied twice. P is the point just
after the last applied site, not the segment's end, so a re-segmented retransmit that starts after the site gets D.
When s is W or more past P in a segment without a step, P moves up to s, so that P never falls half the sequence space
behind. Every byte before P has then been acknowledged, since the sender's window is at most W, so the move also
returns a stepped flow to tracking.

A segment with more than one applied site is a step even when its sites cancel to T = 0. A retransmit that starts
between two of its sites needs the steps of the sites before it, which the record does not hold, so the flow becomes
stepped. Such a step can leave S = 0, and S alone then no longer shows that an earlier step may be outstanding. A
stepped flow therefore stays stepped through later steps until a SYN or the move of P.

Loop
~~~~

The read and adjust loop takes one cycle. The bank address is registered at edge t, the record arrives from the
macro, a forwarding mux selects the source, and the adjust logic registers the new record as the forwarded record at
edge t+1. Back-to-back lookups of one flow in every cycle therefore see each other's updates. Pipelining the loop would
change these rules, and it is not done. Compares that need only s, T and E are made in the stage before.

The bank is written one edge later, at t+2, from the forwarded record (a write-behind). The write data and enables
then cross the tracker row in a cycle of their own, and the loop ends at registers beside the adjust logic. Because
the bank lags the loop by up to two lookups, the forwarding mux chooses among three sources:

- the forwarded record, when the lookup repeats the flow of the newest lookup ahead of it;
- the written record, a copy of the forwarded record taken at the write edge, when the lookup is not a repeat and the
  lookup in the loop two cycles earlier had its flow, so that its bank read falls on the edge that writes its row;
  the bank is still read and its data dropped;
- the bank's read data otherwise.

During the sweep the write data is forced to zero, so the write-behind register needs no reset.

Read port
~~~~~~~~~

The forward path owns every bank's write port and reads at most one bank per cycle. Forward lookups have priority on a
bank's read port. The reverse path reads a bank only in a cycle in which no forward lookup reads that bank. A forward
lookup that repeats the previous lookup's flow uses the forwarded record and does not read the bank, which leaves the
port free. Forward lookups never wait, so there is no queue in front of the loop.

A reverse read must see the record as it stands at the edge that captures the read data. Newest first, it takes the
loop's new record when the lookup in the loop at that edge has its flow, the forwarded record when the newest lookup
past the input stage at its read edge had its flow, and the written record when the lookup written back at its read
edge had its flow. Otherwise it takes the bank's read data. Dropping any of the first three sources gives an old
record.

Sweep
~~~~~

After a core reset all eight banks are written empty in 128 cycles, rows 0 to 127, all banks at once. fwd_in_tready,
desc_ready and rev_in_ready stay low during the sweep, and STATUS bit 0 is set.

The forwarded record belongs to the newest lookup however old it is, so the core reset also marks it invalid.
Otherwise the first lookup after the sweep that repeats the last flow before the reset would take the old record
instead of the empty one.

Exactness
~~~~~~~~~

Renumbering is exact while at most one site of a flow is unacknowledged. A sender retransmits from the first
unacknowledged byte, which then lies after every site but the last, where D - S or D is the right offset.
Acknowledgments fall on segment boundaries, and a site never crosses a segment boundary, so a retransmit does not
start inside a site.

With two sites unacknowledged a retransmit can miss a step, in one of two ways:

- The sites are in two segments. A retransmit from before the earlier point needs D - S minus the earlier step and
  gets D - S.
- The sites are in one segment. A re-segmented retransmit that starts between them needs the steps of the sites
  before it and gets D - S.

State stepped marks the flows where either can happen. A retransmit before P in that state is flagged stale, and a
reverse acknowledgment below P + D is flagged inexact. The state is kept after the earlier steps are acknowledged, so
a stale segment may still be exact. A segment whose record cannot be trusted carries flow lost, and one older than
any retransmit carries stale.

The block cannot repair three cases:

- In state stepped an acknowledgment below P + D can cover data that never arrived. With a segment A lost behind the
  block and steps of -10 in the two segments after it, the receiver's acknowledgment of A's start is mapped with
  D - S and lands 10 bytes past A's start. It carries inexact, and the host must hold it back from the sender.
- A stepped flow that lost data from before its earlier step does not recover. Every retransmit of that data gets
  D - S, which misses the earlier step, and is flagged stale, so the host has to end the flow.
- A segment with a site that is lost or overtaken before it reaches the block leaves every later segment of its
  flow numbered without that step, and unflagged. The tracker cannot see a step that it never looked up, so a
  segment with a site must reach the block ahead of all later data of its flow (integration notes, section
  Renumbering).

Model check
~~~~~~~~~~~

The replay rules and the loop are model-checked in Murphi (``make model``, outside CI). The message model has a 4-bit
sequence space, so that numbers wrap, with W scaled to a quarter of the space as 2^30 is of 2^32. It has one sender
with three units in flight, segments of one and two units, sites that replace one unit by none or two, loss behind
and ahead of the block, duplicates, late delivery, retransmits that start at any unit, lost acknowledgments, rejected
sites and core resets. It checks that a segment reaches the receiver at the number the receiver expects unless it is
flagged, and always while at most one site is unacknowledged, that no acknowledgment covers undelivered data unless
the flow is untracked or stepped, and that a tracking flow can always drain.

The pipeline model has two banks of two rows and three flows, two of them in one bank. It runs the input stage, the
one-cycle loop, the forwarded record, the read port rule, the reverse stages with their output queue and the sweep,
cycle by cycle. It checks that every lookup and reverse read sees the newest record, that a bank takes at most one
read and one write per edge, that lookups complete and headers leave in order, none lost or doubled, and that the
reverse path always drains.

The models leave out:

- a second flow in the message model, and the record contents and lookup rules in the pipeline model
- payload on the SYN, and the SYN-ACK direction
- sites on segments lost or overtaken ahead of the block, which break the numbering for good (section Exactness)
- string changes while a flow uses the string
- a core reset with reverse headers in flight, since a reset always reaches the drained state and would hide a
  deadlock
- the reverse latency, which the testbench measures

The lookup and reverse rules given here hold what the models found. The message model has no payload on the SYN, so
we extend the step rule to it ourselves, and a SYN with several sites also makes the flow stepped. Each
counterexample is a directed case of the testbench:

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 24

   * - Counterexample
     - Rule that covers it
     - Run
     - Case (flow opened at 1000)
   * - Retransmit starting between two sites of one segment
     - Several sites make a step, even at T = 0, and the flow stepped
     - tracker
     - Two +5 sites at offsets 10 and 60 of segment 1001, then a +5 and a -5 (P = 1070). The retransmit from 1041
       leaves at 1041, stale.
   * - Later one-site step after a step of several sites
     - Stepped is kept through later steps
     - tracker
     - As above, then a -5 site on segment 1101. The retransmit from 1041 is still stale.
   * - Acknowledgment in state stepped covering lost data
     - Inexact, held by the host
     - tracker
     - Segment 1001 lost, -10 sites on 1101 and 1201 (D = -20, S = -10, P = 1211). Acknowledgment 1001 leaves as
       1011, inexact.
   * - Stepped flow with data lost before the earlier step
     - Every retransmit of it is stale
     - tracker
     - From the case above, each retransmit of 1001 leaves at 991, stale.
   * - Forwarded record kept over a core reset
     - The reset marks the forwarded record invalid
     - core_reset
     - A SYN is the last lookup before the reset. The first lookup after the sweep, a data segment of the same flow,
       carries flow lost with offset 0.
   * - Reverse read of a record written at its read or capture edge
     - Loop record and forwarded record as sources
     - back_to_back
     - One-beat segments of a stepping flow mixed with a second flow of its bank, with a reverse header of the
       stepping flow in every cycle.
   * - Reverse header lost while rev_out_ready is low
     - Read granted with at most four headers behind, four queued entries
     - backpressure
     - rev_in_valid in every cycle with rev_out_ready low for 20 cycles. rev_in_ready falls, and every header leaves
       once, in order.

Reverse path
------------

The reverse stream carries TCP header bytes 8 to 19 and the flow index. The acknowledgment number a is adjusted only
when ACK is set and the flow is in state tracking or stepped. Differences are modulo 2^32, signed, as above.

.. list-table:: Reverse rules, first matching row applies
   :header-rows: 1
   :widths: 34 33 33

   * - Condition
     - Acknowledgment out
     - Flags
   * - ACK clear
     - unchanged
     - none
   * - State empty or lost
     - unchanged
     - untracked
   * - a - (P + D) >= 0
     - a - D
     - none
   * - a - (P + D) < 0
     - a - max(D, D - S)
     - inexact

Below P + D the larger of D and D - S is subtracted. In state tracking the result never covers bytes that were not
delivered. In state stepped it can (section Exactness). The flags do not show the state, so the host must hold back
every inexact acknowledgment (integration notes, section Renumbering).
The TCP checksum is patched by RFC 1624 for the change of the 32-bit acknowledgment field. No other field changes.
SACK blocks travel in the options, outside this stream, and are not renumbered. The packet pipeline must therefore
remove SACK-permitted from the SYN and SYN-ACK of every flow that it sends for rewriting (integration notes, section
SACK-permitted).

The path has five stages (input register, bank read request, record, adjust, output register). A header accepted at
edge t can leave at edge t + 5 at the earliest. Each cycle in which a forward lookup reads the same bank adds one
cycle.

Every ready is registered, so rev_out_ready cannot stall the stages behind the bank read. Four entries queue behind
the output register instead, and a header in the input stage is granted its bank read only while at most four
headers are in the read, record, adjust and output stages and the queue. The five headers that can then be behind the
input stage always find room.

rev_in_ready comes from a flop, with a skid register in front of the input stage. A header that is taken while the
input stage waits for its grant goes to the skid register, and rev_in_ready is low from the next edge until the
skid register has passed its header on. A header taken while the input stage is free, or while the header in it is
granted, goes straight into the input stage, so the latency without contention stays at 5 cycles. A header that
waits in the skid register does so only behind a header that waits for its grant, and its latency counts that
cycle. With rev_out_ready low the path holds seven headers: one in the skid register, one in the input stage and
five behind it.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Stage
     - Cycles
     - Notes
   * - fwd_in register slice
     - 1
     - Registered ready.
   * - Parse
     - 2
     - One-beat lookahead, so the payload start is known before beat 0 reaches the merge.
   * - Merge
     - 3
     - Site selection and piece bounds, prefix sums and shift amounts, rotate and write into the residue.
   * - Checksum
     - 2
     - Carry-save sum of 32 words per beat over two stages. Issues the tracker lookup at the last beat.
   * - Egress write
     - 1 to 2
     - Writes on even cycles, up to two beats a write.
   * - Egress read and patch
     - 4
     - Reads on odd cycles, macro read, patch stage, header patch on the first two beats.
   * - fwd_out register slice
     - 1
     - Registered valid and data.
   * - Descriptor path
     - 2 + queue
     - Input register and string read, then the 8-site queue, running ahead of the beats.
   * - Tracker lookup
     - 2
     - Input register, then the one-cycle loop and the registered result. A lookup never waits.
   * - Reverse path
     - 5
     - As above.

The ingress to checksum stages are 8 beat stages of 588 bits. A pass-through beat thus takes about 15 cycles from fwd_in
to fwd_out, and a rewritten segment waits in addition for its own last beat. These latencies are not part of the
port behaviour, apart from the reverse path's.

The merge's residue holds at most 63 + 63 x MERGE_UNITS bytes. The input is taken only while fewer than 64 bytes
remain after this cycle's output beat, and one beat then adds at most 64 bytes plus 63 for each of its sites
(189 bytes at MERGE_UNITS = 2). It is kept as a lane-aligned buffer of MERGE_UNITS + 2 words of 64 bytes. A beat with
k sites is cut into k + 1 payload pieces with their own shifts, so the merge has 2 x MERGE_UNITS + 1 rotators of 64
byte lanes and 6 levels each.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Use
     - Macro
     - Count
     - Organisation
   * - Tracker banks
     - fakeregfile_128x64
     - 8
     - One read and one write port. Flow f in bank f[2:0], row f[9:3]. A read of the row written at the same edge
       returns the old record, hence the forwarding.
   * - String store
     - fakeram7_64x256
     - 2
     - Single port. String i is row i across both macros (bytes 0 to 31, then 32 to 63). A commit writes both
       halves in one cycle. Lengths are in a 64 x 7-bit register table beside them.
   * - Egress buffer
     - fakeram7_256x256
     - 4
     - Single port. Beat 2r in macros 0 and 1, beat 2r+1 in macros 2 and 3, each macro pair with its own enable
       and address. 512 beats (32 KB). A last-beat mark for every beat is kept in a register beside them, and the
       byte count of the last beat and the IHL in the segment's metadata.

The egress buffer writes on even cycles and reads on odd cycles, each moving up to two beats, so it sustains one beat
per cycle each way and a write never meets a read. The step cap bounds a rewritten segment at 9,216 + 1,023 =
10,239 bytes, which is 160 beats. Three such segments and the beats in flight fit in 512, so the buffer cannot
deadlock on rewritten segments. When fwd_out is not ready the buffer fills and fwd_in_tready falls early enough that
every beat in flight finds room.

All three macros have only a typical view (218 ps read, 50 ps setup and hold). They are timed with a 10% derate,
which gives 240 ps read. Figures that rest on these views are estimates.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 54

   * - Clock
     - Mode
     - Period
     - Source
   * - clk_core
     - func
     - 909 ps (1.10 GHz), ECO revision 877 ps (1.14 GHz)
     - Port clk.
   * - clk_axil
     - func
     - 2 x clk_core
     - Output of the ICGx1 clock gate in tpr_clock_reset, enabled on alternate core cycles. Generated from clk with
       ``-edges {1 2 5}``, so it rises with every second core edge and is high for half a core cycle.
   * - clk_shift
     - shift
     - 5 ns (200 MHz)
     - Port clk. The clk_axil gate passes it, since its test enable is high.

Uncertainty is 25 ps for setup and 8 ps for hold. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF,
with 5% derates early and late and 10% on the macros.

clk_axil is synchronous and on the same tree as clk_core. Paths between the two domains are timed as ordinary
single-core-cycle paths, with no synchronizer and no multicycle exception. Counters and sticky status live in the core
domain and clk_axil only reads them, so no one-cycle core event is lost. A clk_axil strobe into the core (commit,
write-one-to-clear) is qualified by the divider phase, so it acts once. clkdiv_phase is a core-domain register that is
1 in the core cycle that starts with a rising edge of clk_axil.

The two modes are func and shift. In func, sign-off holds scan_en and scan_mode at 0 by case analysis, and in shift at
1. The flow's own SDC leaves both free, because OpenSTA passes no edge through a clock gate whose enable is held at 1,
and the gated registers would then never be repaired for hold in shift.

Resets
------

rst_n resets the core domain and axil_aresetn the AXI4-Lite domain. Each passes a two-flop synchronizer (asynchronous
assertion, synchronous release) and then two plain flops in its own domain, and the second plain flop drives the
domain's synchronous reset. In the core domain the second plain flop is copied once for each unit, all copies fed
from the first, so that no reset net spans the block and every unit still sees the reset on the same edge. The
units whose ready outputs fall in reset (ingress, descriptor queue, reverse path) keep a local copy of the tracker's
busy flag, so that each ready takes the reset from a nearby flop through one gate. The internal core reset therefore starts two core edges after rst_n falls and ends four
to five core edges after it rises. All other flops reset synchronously or not at all, because ASAP7's scan flop has no
asynchronous reset. In scan_mode the synchronizer outputs are bypassed to the inactive level.

The clk_axil divider is held only while both resets are asserted, so clk_axil keeps running at half rate through a
reset of either domain alone. While held, the divider closes the gate, so clk_axil stops and clkdiv_phase is 0. The
hold is taken from the two synchronizer outputs, which assert without a clock, so the divider is defined from the
first core edge after power-up. The AXI4-Lite synchronizer runs on clk_axil, so with both resets asserted the
AXI4-Lite domain leaves reset only after the core domain, whatever the order of release.

Because clk_axil is stopped while both resets are asserted, the two plain AXI4-Lite reset flops and every flop that
they reset keep their power-up values until the divider runs again. Their reset values arrive only at the second
and third clk_axil edges after it restarts. The AXI4-Lite ports therefore do not rely on axil_reset alone:

- every AXI4-Lite ready and valid output is gated with axil_reset and also with the AXI4-Lite synchronizer's
  output, which is asserted as soon as axil_aresetn falls and needs no clock;
- the commit and register-write strobes into the core are gated with that output taken through a two-flop core
  synchronizer (u_axil_hold_sync in tpr_clock_reset), so the hold equals the synchronizer output two core edges
  earlier, the asynchronous assertion never reaches a core register within a cycle, and a commit is whole or absent.
  The first of the two flops can go metastable, and the second gives it a whole cycle to settle, at the cost of
  strobes that stop one core cycle later than behind a single flop.

The synchronizer output stays asserted up to the second clk_axil edge after the divider restarts, axil_reset is
asserted from that edge, so one of the two gates the outputs in every cycle, and the handshake flops are cleared at
the third while axil_reset still holds. A pulse of axil_aresetn between two clk_axil edges takes the same course. No
AXI4-Lite transfer can therefore be accepted or presented before the AXI4-Lite reset ends, at power-up or later.
The assertion of axil_aresetn reaches those outputs through the synchronizer's asynchronous clear, which is the one
path from an input port to an output port, and it can only lower them.
We kept clk_axil stopped in this reset. A divider that ran through it would need a toggle flop with a known start,
which a scan flop without asynchronous reset cannot give, and a gate held open at the core rate would clock the
AXI4-Lite synchronizer's release at a rate that clk_axil's timing does not cover.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Kept
   * - Core (rst_n)
     - Datapath, residue, egress buffer contents and metadata, descriptor queue and pairing state, reverse path,
       tracker (swept empty), counters, IRQ_STATUS, IRQ_ENABLE, irq.
     - Strings and length table. The AXI4-Lite domain (staging buffer, STRING_SELECT, handshake state).
   * - AXI4-Lite (axil_aresetn)
     - AXI4-Lite handshake state, staging buffer, STRING_SELECT index and length.
     - The whole core domain. The datapath runs on.

During a core reset and the sweep after it, fwd_in_tready, desc_ready and rev_in_ready are low. During the core reset
fwd_out_tvalid and rev_out_valid are low, and a segment being sent is cut without tlast. The next segment out starts
with start of segment. AWREADY and ARREADY are low during the core reset (not during the sweep). A write caught by it,
or a read accepted with it, completes with SLVERR and has no effect. During an AXI4-Lite reset every AXI4-Lite ready
and valid output is low, from the fall of axil_aresetn on. The port-level details are in the ports and registers
description, section Resets.

Test
----

Full scan uses the mux-D scan flop SDFH, which has only an inverting output, so chains invert. There are 16 chains,
scan_in[i] through chain i to scan_out[i], balanced within 5% and stitched by placement after global placement.
Synthesis counts 18,726 flops (run S3), so a chain holds about 1,170 flops and loads in about 5.9 us at 200 MHz. The
four flops of the two reset synchronizers have an asynchronous reset and are not scanned. The two flops of the level
synchronizer that holds the AXI4-Lite strobes are plain flops and are scanned like every other plain flop. No chain
ends on the first stage of any synchronizer. scan_out is tied to 0 in the RTL and scan_in is unused there.

The kit's flop has no enable, so the wide registers that load only on an enable are clocked through clock gates
instead of holding their value through a multiplexer:

- Synthesis of commit 40d0aaf gave 656 such gates, three for each of the 96 egress metadata entries among them, and
  one more makes clk_axil. The tracker's write-behind record adds one. Each is an ICGx1 cell behind the clock gate wrapper, with
  the register's load enable on its enable input.
- The test enable of every register gate is scan_en. In shift every gate is open, so the gated registers shift on
  every clock edge like the rest of their chains. In capture the gates follow their enables, so capture tests them.
- The clk_axil gate takes scan_en or scan_mode, so that in scan_mode clk_axil runs at the core rate and both domains
  capture on every test clock.
- The clock tree is built from clk through the gates. Each gate's enable must meet the gate's setup check, and a port
  register behind a gate must keep its clock arrival within the port-skew bound. The placement runs time both.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

The outside share of each port's clock period is fixed by the specification's limits. It counts from the mean
arrival of the clock at the block's registers, so clock insertion delay does not enter. The inside share is what is
left after the outside share and the 25 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Ports
     - Outside share
     - Outside, 909 ps
     - Inside, 909 ps
     - Outside, 877 ps
     - Inside, 877 ps
   * - fwd_in_*, fwd_out_*
     - 40% of clk_core
     - 363.6 ps
     - 520.4 ps
     - 350.8 ps
     - 501.2 ps
   * - desc_*
     - 46% of clk_core
     - 418.1 ps
     - 465.9 ps
     - 403.4 ps
     - 448.6 ps
   * - rev_in_*, rev_out_*
     - 48% of clk_core
     - 436.3 ps
     - 447.7 ps
     - 421.0 ps
     - 431.0 ps
   * - axil_* (axil_aresetn too)
     - 50% of clk_axil
     - 909.0 ps
     - 884.0 ps
     - 877.0 ps
     - 852.0 ps
   * - rst_n, irq, clkdiv_phase, scan_*
     - 50% of clk_core
     - 454.5 ps
     - 429.5 ps
     - 438.5 ps
     - 413.5 ps
   * - every port in shift
     - 40% of clk_shift
     - 2,000 ps
     - 2,975 ps
     - 2,000 ps
     - 2,975 ps

Every port has a BUFx4 driver and a 5 fF load in both modes. From these budgets:

- Every input goes into a register with no logic ahead of it except the load-enable tree. Every output comes from a
  register through at most a buffer. A register's clock-to-output at SS is about 80 ps, and the wire to the pin adds
  about 50 ps, which leaves more than 300 ps on the tightest port (rev_out at 431 ps).
- No path may run from an input port to an output port. A ready that depended on the next stage's ready would have
  909 - 2 x 363.6 - 25 = 157 ps, so no ready depends on the next stage's ready, and the stream ports are skid
  buffers. fwd_in_tready is formed in the cycle from core-domain flops (see the ports description), and its output
  budget is checked by the placement and sign-off timing runs. rev_in_ready comes from a flop, and rev_in_header and
  rev_in_flow pass one 2:1 select (skid register or port) before the reverse input stage.
- The enable of the fwd_in slice reaches about 600 flops. Four buffer levels and 100 um of wire take about 200 ps of
  the 520 ps.
- The port registers' clock arrival must stay within 30 ps of the mean, the kit's bound at sign-off.
- scan_en is held at 0 in functional sign-off, but in the flow's SDC it is free and carries the functional budget. Its
  tree to all scan flops then has 429 ps, which a tree of about seven levels can meet. The flow repairs it, and the
  figure is to be measured at first placement.

Inside budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - Tracker loop
     - 877 - 240 (derated read) - 25 (uncertainty) - 55 (derated macro setup) = 557 ps at 877 ps, and 589 ps at
       909 ps, for the forwarding mux, the 32-bit compare against P, two 19-bit additions, the range checks and the
       write data.
   * - Rotator stage
     - 6 levels of AO22 (about 150 ps at SS) and the wire of the widest level, which spans half a rotator. The shift
       amount is registered and copied for each 8-lane group to cut its fanout.
   * - Checksum stage
     - The 32-word carry-save tree is eight full-adder levels, split over two stages with the end-around carry.
   * - Logic between flops
     - About 25 to 30 gate levels at 909 ps.
   * - Macro inputs
     - 50 ps hold (55 ps derated) at every corner. About 2,230 macro inputs need 2 to 5 hold buffers each, which go
       on the address and data branches and never into the tracker loop.

Size
----

The block is signed off flat. Every unit exchanges 512-bit buses with its neighbours, so a partition edge would cut
the widest wires.

MERGE_UNITS is 1. We synthesized the block with ORFS's Yosys script at the slow corner, keeping the hierarchy, first at
MERGE_UNITS = 2 (run S1) and then at 1 (run S2). Each merge unit costs about 26,000 cells, most of them in its two
rotators of about 6,400 cells each, and MERGE_UNITS = 1 gives the count nearest the planned 48,000 instances. A beat
with one site then keeps full rate, and every further site in a beat costs a cycle (section Rates).

The kit's only flop that synthesis may use has no enable, so every load-enabled register became a flop, an inverter
and two cells of hold multiplexer. Run S3 clocks the wide load-enabled registers through clock gates (section Test)
and carries a 7-bit byte count from the merge to the egress in place of the 64-bit keep. This takes the block from
131,267 to 96,439 cells.

.. list-table:: Synthesized cells per unit
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - S1, MERGE_UNITS = 2
     - S2, MERGE_UNITS = 1
     - S3, clock gates
     - S3 flops
   * - tpr_merge with its merge units
     - 73,841
     - 48,000
     - 39,107
     - 3,947
   * - tpr_egress
     - 27,520
     - 27,520
     - 21,527
     - 3,437
   * - tpr_desc_queue
     - 19,839
     - 19,842
     - 9,914
     - 4,630
   * - tpr_ingress
     - 10,804
     - 10,804
     - 6,568
     - 2,465
   * - tpr_checksum
     - 8,264
     - 8,264
     - 5,741
     - 1,373
   * - tpr_reverse
     - 5,328
     - 5,287
     - 4,078
     - 998
   * - tpr_tracker
     - 3,203
     - 3,203
     - 3,275
     - 376
   * - tpr_axil
     - 3,738
     - 3,730
     - 2,629
     - 627
   * - tpr_counters
     - 2,145
     - 2,036
     - 2,036
     - 408
   * - tpr_strings
     - 2,530
     - 2,530
     - 1,513
     - 455
   * - tpr_clock_reset and the top level
     - 53
     - 51
     - 51
     - 10
   * - Total
     - 157,265
     - 131,267
     - 96,439
     - 18,726
   * - Standard-cell area (um2)
     - 19,029
     - 15,963
     - 12,800
     -
   * - SLVT share
     - 30.8%
     - 24.6%
     - 27.1%
     -

The estimate before synthesis took 3,000 cells per rotator and about 17,400 flops. Synthesis maps each of a
rotator's 3,072 two-way byte-lane selects to about two cells, which gives about 6,400 cells a rotator, and counts
18,726 flops. About 15,000 inverters remain, roughly one for each flop whose output leaves its module, because
synthesis that keeps the hierarchy cannot absorb them.

The specification's limit is 144,000 synthesized cells (1.5 times its 96,000 planned cells), and S3 is well inside it.
Even so, S3 alone is twice the planned 48,000 placed instances. After synthesis the flow swaps in the scan flops and
adds hold buffers on about 2,230 macro inputs (4,500 to 11,000 instances by estimate, counted after CTS), clock
buffers, taps and repair buffers. The placed instance count follows from the placement runs and is kept in the run
table. Run P3 (commit 5c2b928, with the 96-entry egress) placed 114,209 instances, 106,929 of them without the
taps, before CTS and hold repair.

Floorplan
---------

Outline
~~~~~~~

The macros take 8 x 280.9 + 2 x 1,556.1 + 4 x 2,793.0 = 16,531 um2 (8.36 x 33.6, 33.25 x 46.8 and 33.25 x 84.0 um
each). With about 11,000 um2 of standard cells, the starting utilization of 48% gives 57,354 um2. A rectangle with
the north edge 1.6 times the side is then 302.9 x 189.3 um, a core of about 302 x 189 um. The floorplan step sizes
it from the synthesized cell area, so the final outline follows the synthesis. Run S3 has 12,800 um2 of standard
cells, which by the same rule gives about 61,100 um2 and a core of about 312 x 195 um. The pin and power grid figures
below are worked at 302 x 189 um and grow by about 3% with it. Utilization is kept low because the rotators are
bound by wires, not by cells. Net of the macros and their halos, the cells fill about 32% of the free area at
placement.

Data flow
~~~~~~~~~

The data flow is a U. Beats enter at the north-west, run south through ingress, parse and merge, turn east through
the checksum into the egress buffer along the south edge, and rise to the egress pins at the north-east.

::

    north pins:  fwd_in (west) | desc | rev_in rev_out | fwd_out (east)
   +-------------------------------------------------------------------+
   | S  ingress, parse   | reverse |  tracker: 4 bank pairs, each pair |
   | T  desc queue       |         |  facing its channel, adjust logic |
   | R  merge units      +---------+-----------------------------------+
   |    rotators         |  checksum, metadata  |  egress patch, out   |
   |                     |  egress buffer: 4 x 256x256 along south     |
   +-------------------------------------------------------------------+
    south pins:  axil_*, clk, rst_n, axil_aresetn, irq, clkdiv_phase, scan_*

The letters S, T and R down the west edge mark the string macros. The reverse path sits below its pins, between
the merge and the tracker row.

Macros
~~~~~~

Every macro signal pin is on M4 along one edge, at x = 0 in R0. Macros keep R0 or MY. The macros obstruct M1 to M4
only, so signals cross them on M5 to M7.

- Egress row along the south edge, ending one channel short of the south-east corner: R0, MY, channel, R0, MY,
  channel from west to east. Buffer 0 turns its pins west, to the open side of the row where the band's western
  part and the checksum stand; buffers 1 and 2 face each other across one 12 um channel; buffer 3 turns its pins
  east, to a channel against the core edge (10.8 um after snapping). Back-to-back macros stand halo to halo (4 um),
  and the row is 4 x 33.25 + 2 x 4 + 2 x 12 = 165 um long. Until run R19 the row was two MY and R0 pairs, each
  facing one channel, flush with the corner; nets from the egress cells west of the row then crossed buffer 0 to
  its pins (see Pin channels and the band below).
- Tracker row in the north-east, four MY and R0 pairs with 11 um channels, 8 x 8.36 + 4 x 11 + 3 x 4 = 123 um long.
  It is centred at 72% of the core width and stands 20 um below the north edge, which leaves a band for the port
  registers of rev_in, rev_out and fwd_out. The adjust logic sits at its centre, and no bank's pins are more than
  about 50 um from it.
- String store against the west edge at mid height, both macros MY so that their pins face east into the descriptor
  queue, one above the other.
- Halos are 2 um on every side, and no cell row runs under them. A channel therefore keeps 8 um (egress) or 7 um
  (tracker) for cells, with a soft blockage that leaves it to the hold buffers. An egress channel needs about
  190 um2 (532 inputs at up to five HB2 cells of 0.073 um2) out of 670 um2, and a tracker channel about 60 um2 out
  of 235 um2.

Pin channels
~~~~~~~~~~~~

The macros' signal pins sit on M4 at a 0.144 um pitch, so every pin wire enters its channel on M4 and has to turn
onto a vertical layer there. M4 is obstructed over the macros and M6 is the only horizontal layer left above them.
A pin that does not leave through the channel's mouth therefore climbs to M6, crosses the macro and goes north on M5
or M7 over it. The count below gives the width at which every pin can leave through the mouth, with the hop over
the macros left as a reserve.

.. list-table:: Vertical tracks per um of channel width
   :header-rows: 1
   :widths: 16 16 20 48

   * - Layer
     - Pitch
     - Tracks per um
     - Less the supply straps
   * - M3
     - 0.036 um
     - 27.8
     - 27.8 (no straps)
   * - M5
     - 0.048 um
     - 20.8
     - 19.3 (two 0.12 um straps every 5.4 um, 4 tracks each)
   * - M7
     - 0.064 um
     - 15.6
     - 11.9 (two 0.544 um straps every 5.4 um, 10 tracks each)
   * - together
     -
     - 64.2
     - 59.0

The global route estimate keeps 30% of every layer in reserve, which leaves 41.3 tracks per um, and we allow 85% of
that at a mouth, 35.1 tracks per um.

- An egress pair brings 2 x 523 = 1,046 signal pins into its channel (256 write data, 256 read data, 8 address,
  write enable, chip enable and clock on each macro), and its only mouth faces north, since the row stands on the
  core's south edge. Every pin through the mouth needs 1,046 / 35.1 = 29.8 um. The 12 um channel takes 496 pins at
  full use, under half of them, so the rest must cross the macros on M6, where the global routes of runs E2 and R9
  overflowed.
- Since run R19 only buffers 1 and 2 share a channel in this way. Buffer 0's 523 pins face the open west side of
  the row, and buffer 3's 523 face a channel of its own against the core edge, whose north mouth takes
  10.8 x 35.1 = 379 of them.
- A tracker pair brings 2 x 210 = 420 pins (64 write data, 64 read data, 64 write mask, 7 + 7 address, two enables,
  two clocks) into an 11 um channel, which is open at both ends. One mouth takes 11 x 35.1 = 386 of them, and the
  two together take all 420 at 46% of their tracks.
- The string store faces the descriptor queue directly and has no channel.

The band between the egress row and the tracker row is 61.0 um high (y 88.2 to 149.2 um, inside both rows' halos)
and takes the egress logic under the placement guide: 27,279 cells of 5,391 um2 in run R8. The guide runs from 20 um
west of the row to the core's east edge, 181.6 x 61.0 = 11,083 um2, so the cells cover 49% of it, and 76% of what the
placer counts as free. Every egress pin net ends in the band, so its south edge takes 2,092 nets through two mouths
and over four macros, and its north edge up to 1,680 tracker pins through four mouths.

With the frozen RTL (169 metadata entries) the egress logic is 39,463 cells of 8,334 um2, and the guide is sized
from it: at most a set fill of the band's area, reaching west of the row as far as that takes. At 62% fill (run
R14: 220.2 x 61.0 = 13,432 um2) the cells in the band covered 66% of it after placement. The tree and the hold
cells then add about 2,100 um2 there (run R16b: 2,928 leaf, middle and trunk buffers of 807 um2, 1,293 of the tree
builder's delay buffers of 566 um2, and about 500 um2 of hold and repair cells), 82% in all, and the global route overflows
about 15,000 times, three quarters of it in the band between x = 120 and 240 um. The band therefore needs room for
about a quarter more than the egress logic alone, or less of the tree and hold cells in it.

The guide is therefore sized for 50% fill, which takes it 111.5 um west of the row (16,668 um2). In run R17b the band
then routes, and 1,972 of the 2,163 overflows lie over egress buffer 0 and along its west side: nets from the egress
cells west of the row cross that macro to the pins in the channel between buffers 0 and 1, as in run E2. Both
constraints meet at the row: the band needs the room west of the row, and the row's channels cannot take the pins
of the logic placed there. The macro placement of the egress row is the open item.

Widening the channels is not enough on its own. A row with 30.24 um channels is 197.5 um long and starts at
x = 128.7 um. In run F1 its global route estimate overflowed 3,172 times after five passes, along the south edge
over and west of buffer 0 and at its north-west corner, where the guide, 20 um west of the row, had put egress
cells whose nets cross buffer 0 on M6 to reach the first channel.

Nor is putting the egress logic into wide channels. Run R18c sized both channels for the egress cells at 50% of a
guide that held the band and the channels and nothing west of the row (31.1 um channels, the row from x = 127.0 um),
with a placement blockage over each egress macro during global placement, since the placer takes a region's bounding
box as free and otherwise puts cells on the macros (run R18). The placed design overflowed 11,945 times in the
global route estimate, nine tenths of it over and west of buffer 0, where the checksum and merge cells west of it
meet the egress cells of the first channel, and setup at placement fell to -616.6 ps (R17: -255.8 ps), with the
tracker loop at -455.9 ps. The floorplan keeps the 12 um channels and the 50% band.

Run R19 keeps the band and turns the row instead (see Macros): buffer 0's pins face the band's western part, so
those nets no longer cross it. At placement setup reads -284.9 ps with 2.7 ns TNS (R17: -255.8 ps, 38.1 ns), the
fwd_out_tready paths pass within 6.7 ps (R17: -194.8 ps), and the placed design's global route estimate overflows
58 times (R17: 77). Record R19 has the figures after the tree and hold.

Pins
~~~~

Every wide bus is on the north edge, in pipeline order from west to east: fwd_in, desc, rev_in, rev_out, fwd_out.
Byte lane 0 comes first from the west for fwd_in and first from the east for fwd_out, each lane's eight data bits
followed by its keep bit. The stream controls sit at the inner end of each stream, towards the descriptor and reverse
pins. Each bus has its own stretch in proportion to its pin count, with 2 um between buses and 5 um clear at each
corner.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Bus
     - Pins
     - Stretch
   * - fwd_in
     - 598
     - about 117 um at the west end
   * - desc
     - 39
     - about 8 um
   * - rev_in, rev_out
     - 108, 110
     - about 43 um, beside the west end of the tracker row
   * - fwd_out
     - 595
     - about 117 um at the east end, over the tracker row
   * - total north
     - 1,450
     - 302 um

The pins alternate between M5 and M7. At 725 pins a layer over the 284 um left between corners and gaps, a pin falls
on about every eighth M5 track and every sixth M7 track. The south edge holds the other 145 pins (AXI4-Lite, clk,
rst_n, axil_aresetn, irq, clkdiv_phase, scan). The pin order file is written from the database and is a deliverable.

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Layer
     - Shape
     - Use
   * - M1, M2
     - 0.018 um rails
     - Follow the cell rows.
   * - M5
     - 0.12 um, 5.4 um pitch; 2.16 um over the tracker banks
     - Vertical straps over cells and macros, reaching the macros' M4 supply pins. Each tracker bank has its own
       straps, four of each net, in place of the one that the core pitch leaves it.
   * - M6
     - 0.288 um, 5.4 um pitch
     - Horizontal straps.
   * - M7
     - 0.544 um, 5.4 um pitch
     - Vertical straps joining M6 to M8, which are both horizontal, and carrying current north and south beside M9.
       They take about 24% of the M7 tracks.
   * - M8
     - 1.6 um, 5.4 um pitch
     - Horizontal mesh.
   * - M9
     - 1.6 um, 5.4 um pitch
     - Vertical mesh, VDD and VSS 1.1 um apart.

Pitches are per net. The block's supply pins are the last 2 um of its M9 straps at the north and south edges, about
56 for each net on each edge, where the chip grid joins. The IR check is fed there, not over whole straps. The V6 and
V8 vias take a cut pitch that meets the spacing rules (0.078 and 0.114 um). The platform gives M8 and M9 no
resistance, so the flow sets the extraction rules' values (8.4e-3 and 8.9e-3 kohm per um) before its own
analysis. Sign-off uses the kit's 0.4 ohm a square for M9, 12% more, so the flow's own figure reads about that much
low.

IR budget
~~~~~~~~~

The limit is a static drop of 3% per rail, 18.9 mV at 0.63 V. The drop of the chip grid up to the block's pins is the
chip's own share and comes on top of it.

The load is about 35 mW of macros at 1.14 GHz (8 x 1.2 + 2 x 2.5 + 4 x 5 mW) and an estimated 45 mW of logic,
127 mA at 0.63 V. The M9 mesh carries it from the two edges over a span of L = 189 um across a width of W = 302 um.
With 0.4 ohm a square and 29.6% of M9 in each net, the mesh has 1.35 ohm a square. For an even load, fed from both
edges, the drop in the middle is I x R x L / (8 x W) = 13.3 mV. With the egress row against the south edge and the
tracker row near the north edge, a one-dimensional model of the actual load gives 12.6 mV (2.0%). The finer layers
below carry each strap's current less than 11 um, and add under 1 mV.

.. list-table:: Drop per rail
   :header-rows: 1
   :widths: 46 27 27

   * - Part
     - Estimate
     - Budget
   * - M9 mesh, north to south
     - 12.6 mV
     - 13.9 mV (2.2%)
   * - M8 between M9 straps
     - under 0.1 mV
     - 0.3 mV
   * - M8 down to M5 through M7 and M6, macro pins
     - under 1 mV
     - 1.9 mV (0.3%)
   * - M5 to the rails, rails to the cells
     - under 0.1 mV
     - 0.6 mV (0.1%)
   * - Margin for the logic estimate and hot spots
     -
     - 2.2 mV (0.35%)
   * - Total
     - about 13.5 mV (2.1%)
     - 18.9 mV (3.0%)

The flow runs analyze_power_grid on the floorplan with these macro powers and the 45 mW spread over the cells,
fed at the M9 edge pins, and the sign-off ir check judges the routed base with the workload's power.

The routed base draws far more than this budget assumed. Sign-off's workload power of run R9 is 167.6 mW at 0.7 V
(240 mA), 103.0 mW of it in the macros, and each tracker bank draws 7.25 mW where the budget has 1.2. The even-load
formula then gives about 25 mV for M9 alone and about 22 mV with the M7 straps beside it at 10.8 um, close to the 20
to 22 mV that sign-off reads in the middle of the die. The tracker banks add a local drop on top of that, in the
M5 straps and M5 to M6 vias over each bank (run IR2), so the grid has M5 straps of its own over the banks and M7
straps at 5.4 um.

ECO revision
------------

The 1.14 GHz revision starts from the routed base database after netlist freeze, with no resynthesis. RTL, macros,
pins, outline and the clock tree's structure stay frozen, and all rounds together may add, change or move at most
4,000 instances. Each round is a Tcl script on the database (sizing, Vt swaps, buffers), proved equivalent to the
frozen netlist and logged in the run table. The ECO signs off at 877 ps under the same limits.

The instance count binds before the SLVT cap does. The base keeps SLVT well under 32% of cells, LVT is free, and every
routed base run reports how many endpoints would fail at 877 ps and by how much.

Figures to be measured
----------------------

The following figures are estimates here and are to be measured at first synthesis or by the run named.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Figure
     - Estimate
     - Measured by
   * - Cells and flops per unit
     - Size table above
     - Measured in runs S1 to S3 (Size)
   * - MERGE_UNITS
     - 2
     - Set to 1 from runs S1 and S2 (Size)
   * - Standard cell area, outline
     - 11,000 um2, 302 x 189 um
     - First synthesis and floorplan
   * - Hold buffers
     - 4,500 to 11,000
     - After CTS
   * - Setup and hold slack
     - Tracker loop 557 ps of logic at 877 ps
     - First placement and every routed run
   * - Logic power
     - 45 mW at 1.14 GHz
     - Workload run on the netlist
   * - IR drop
     - 2.1% per rail
     - Power grid analysis on the floorplan, ir check on the routed base
