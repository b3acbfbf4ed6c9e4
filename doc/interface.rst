OMOLON-TPR ports and registers
==============================

The north edge carries the forward segments in and out, the descriptors and the reverse header stream. The south
edge carries an AXI4-Lite slave with the clock, resets, scan and interrupt. The rules that these ports
carry out (rewrite, flow tracker, reverse adjust, rates) are given in the specification. This description fixes what
is seen at the ports and registers, and the outcome wherever two requests meet on one address or resource.

Conventions
-----------

- Every port except the AXI4-Lite ports is sampled and driven on rising edges of clk (clk_core). The AXI4-Lite ports
  are sampled and driven on rising edges of clk_axil, which come with every second core edge. clkdiv_phase marks them.
- Byte i of a 512-bit bus is bits [8i+7:8i], and byte 0 is first on the wire. tkeep bit i qualifies byte i.
- A transfer takes place at a rising edge at which valid and ready are both 1. Once valid is 1 it stays 1, with its
  payload unchanged, until the transfer. Valid never waits for ready. Ready may rise and fall at any time. The block
  keeps these rules on its outputs and relies on them at its inputs.
- Multi-bit header fields are in network order, the first byte on the wire in the highest bits.
- An output marked registered comes from a flop in the core domain, through at most one gate with the core reset or
  the tracker sweep flag, which are flops as well. fwd_in_tready is formed in the cycle by logic from core-domain
  flops. No output depends on an input port within a cycle, apart from the AXI4-Lite readies and valids, which fall
  as soon as axil_aresetn falls (section Resets).

Ports
-----

Clock, resets, test and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - Core clock clk_core, 909 ps (877 ps in the ECO revision). Also the scan shift clock, 5 ns.
   * - rst_n
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released through a synchronizer.
   * - axil_aresetn
     - in
     - 1
     - AXI4-Lite reset, active low, asserted asynchronously, released through a synchronizer.
   * - clkdiv_phase
     - out
     - 1
     - Registered. 1 in the core cycle that starts with a rising edge of clk_axil, 0 in the other.
   * - irq
     - out
     - 1
     - Registered. 1 when any bit is set in both IRQ_STATUS and IRQ_ENABLE, one core cycle after either changes.
   * - scan_en
     - in
     - 1
     - Scan shift enable. 0 in functional use.
   * - scan_mode
     - in
     - 1
     - Test mode. 0 in functional use. Bypasses the reset synchronizers to the inactive level.
   * - scan_in
     - in
     - 16
     - Scan chain inputs, stitched in layout (unused in the RTL).
   * - scan_out
     - out
     - 16
     - Scan chain outputs, stitched in layout (0 in the RTL).

Forward ingress
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - fwd_in_tdata
     - in
     - 512
     - Segment bytes.
   * - fwd_in_tkeep
     - in
     - 64
     - Byte enables.
   * - fwd_in_tlast
     - in
     - 1
     - Last beat of a segment.
   * - fwd_in_tuser
     - in
     - 19
     - Flow, tag and start of segment, below.
   * - fwd_in_tvalid
     - in
     - 1
     -
   * - fwd_in_tready
     - out
     - 1
     - Logic from core-domain flops, not registered. Low during a core reset and the sweep, and while the input
       register holds a beat that cannot move on (below).

.. list-table:: fwd_in_tuser
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 9:0
     - Flow index, 0 to 1,023.
   * - 17:10
     - Segment tag. Consecutive modulo 256 in segment order.
   * - 18
     - Start of segment. 1 on the first beat of a segment, 0 on every other beat.

A segment is one IPv4 packet from byte 0 of its first beat, with no link header, and takes ceil(total length / 64)
beats. Only the last beat may have tkeep other than all ones, and its ones are contiguous from bit 0. The flow index
and tag must be equal on every beat of a segment. The block takes them from the first beat.

fwd_in_tready falls while the input register holds a beat that cannot move into the parse stage. This happens when
the merge holds its input, when the egress buffer has no room for another beat or another segment (specification,
section Rates, for both), and when the first beat of a segment waits for a descriptor group head (specification,
section Pairing). The first beat waits for its group head in the parse stage, so fwd_in takes one more beat before
fwd_in_tready falls.

Descriptors
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - desc_valid
     - in
     - 1
     -
   * - desc_ready
     - out
     - 1
     - Registered. At most one descriptor is taken per cycle. Low during a core reset and the sweep, and while the
       descriptor queue is full.
   * - desc_offset
     - in
     - 14
     - Offset of the site in bytes from the first payload byte.
   * - desc_length
     - in
     - 7
     - Matched length in bytes, valid 1 to 64.
   * - desc_string
     - in
     - 6
     - String index, 0 to 63.
   * - desc_tag
     - in
     - 8
     - Segment tag of the group, equal on every descriptor of the group.
   * - desc_last
     - in
     - 1
     - Last descriptor of the group.
   * - desc_nosite
     - in
     - 1
     - Group of one descriptor for a segment with no site. Offset, length and string are ignored, and last must be 1.

Every segment has exactly one group, in segment order. The sites of a group must follow the site rules of the
specification, section Sites and rewrite. A site that breaks them is rejected there, with its outcome, and does not
stop the port.

Forward egress
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - fwd_out_tdata
     - out
     - 512
     - Registered. Segment bytes, rewritten.
   * - fwd_out_tkeep
     - out
     - 64
     - Registered. Same rule as on fwd_in.
   * - fwd_out_tlast
     - out
     - 1
     - Registered.
   * - fwd_out_tuser
     - out
     - 16
     - Registered. Flow, start of segment and host flags, below.
   * - fwd_out_tvalid
     - out
     - 1
     - Registered.
   * - fwd_out_tready
     - in
     - 1
     -

.. list-table:: fwd_out_tuser
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 9:0
     - Flow index.
   * - 10
     - Start of segment.
   * - 11
     - Flow lost. The record was empty or lost, a site was rejected, or D overflowed.
   * - 12
     - Stale. Sequence number W or more before P, or before P in state stepped.
   * - 13
     - Unpaired. No descriptor group with the segment's tag was at the head.
   * - 14
     - Pass-through. The segment left unchanged.
   * - 15
     - Site rejected. A site broke a rule, and it and the later sites were not applied.

Bits 15:11 are equal on every beat of a segment. Segments leave in the order in which they were accepted. A
pass-through segment can carry unpaired, and never carries flow lost, stale or site rejected.

Reverse stream
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - rev_in_valid
     - in
     - 1
     -
   * - rev_in_ready
     - out
     - 1
     - Registered. Low during a core reset and the sweep, and while a header waits in the skid register (below).
   * - rev_in_header
     - in
     - 96
     - TCP header bytes 8 to 19, below.
   * - rev_in_flow
     - in
     - 10
     - Flow index of the forward flow whose acknowledgments these are.
   * - rev_out_valid
     - out
     - 1
     - Registered.
   * - rev_out_ready
     - in
     - 1
     -
   * - rev_out_header
     - out
     - 96
     - Registered. As rev_in_header, with the acknowledgment and checksum patched.
   * - rev_out_flow
     - out
     - 10
     - Registered. As rev_in_flow.
   * - rev_out_flags
     - out
     - 2
     - Registered. Bit 0 inexact, bit 1 untracked, below.

.. list-table:: rev_in_header and rev_out_header
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 95:64
     - Acknowledgment number (header bytes 8 to 11).
   * - 63:48
     - Data offset and flags (bytes 12 and 13). ACK is bit 52, bit 4 of byte 13.
   * - 47:32
     - Window.
   * - 31:16
     - Checksum.
   * - 15:0
     - Urgent pointer.

.. list-table:: rev_out_flags
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Meaning
   * - 0
     - Inexact. ACK set, flow tracking or stepped, and the acknowledgment below P + D.
   * - 1
     - Untracked. ACK set and the flow empty or lost. The header is unchanged.

Headers leave in the order in which they were accepted, one for each. A header accepted at edge t can leave at edge
t + 5 at the earliest. This is the latency without contention. Each cycle in which a forward lookup reads the same
tracker bank adds one cycle (section Tracker banks below).

A header in the input stage waits for its bank read while a forward lookup reads the same bank, and while five
headers are behind it in the read, record, adjust and output stages and the queue of four behind the output register.
A header taken while it waits goes to a skid register, and rev_in_ready is low from the next edge until the skid
register has passed that header to the input stage, so it also falls when rev_out is held. A header that waits in
the skid register leaves one cycle later for each cycle it waited. With rev_out_ready low the block holds at most
seven headers, one in the skid register, one in the input stage and five behind it, and takes no further header
until one has left on rev_out.

AXI4-Lite
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - axil_awaddr
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - axil_awvalid, axil_awready
     - in, out
     - 1
     -
   * - axil_wdata
     - in
     - 32
     -
   * - axil_wstrb
     - in
     - 4
     - Byte strobes, honoured on the staging words and IRQ_ENABLE. Other registers take the whole word when wstrb is
       not 0, and ignore a write with wstrb 0.
   * - axil_wvalid, axil_wready
     - in, out
     - 1
     -
   * - axil_bresp
     - out
     - 2
     - OKAY 0, SLVERR 2.
   * - axil_bvalid, axil_bready
     - out, in
     - 1
     -
   * - axil_araddr
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - axil_arvalid, axil_arready
     - in, out
     - 1
     -
   * - axil_rdata
     - out
     - 32
     -
   * - axil_rresp
     - out
     - 2
     - OKAY 0, SLVERR 2.
   * - axil_rvalid, axil_rready
     - out, in
     - 1
     -

The slave takes one write and one read at a time, and a write and a read can be in progress together. A write's W
may be taken before, with or after its AW. A write is carried out once both have been taken, and a read at its AR
transfer. The number of cycles to a response is free. A transfer is in flight from its first transfer (AW, W or AR)
to its B or R transfer.

Registers
---------

Registers are 32 bits at byte addresses. Undefined bits read 0. Every other address reads 0 and ignores writes, with
OKAY. The response is SLVERR only in a core reset (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 16 9 11 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5450520N
     - Bits 31:8 are 0x545052, bits 3:0 are N = MERGE_UNITS.
   * - 0x004
     - STATUS
     - RO
     - 0 after the sweep
     - Bit 0, tracker sweep in progress. Bit 1, string commit pending.
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - 0 (core)
     - Sticky events, bits 5:0 (below). Writing 1 clears a bit.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0 (core)
     - Mask for irq, bits 5:0.
   * - 0x010
     - STRING_SELECT
     - RW
     - 0 (AXI4-Lite)
     - Bits 5:0 string index. Bits 14:8 length, 0 to 64. A larger length is stored, and reads back, as 64.
   * - 0x014
     - STRING_COMMIT
     - WO
     - (none)
     - A write with wdata bit 0 set commits the staging buffer to the selected string. Reads 0.
   * - 0x040 to 0x07C
     - STAGING0 to STAGING15
     - RW
     - 0 (AXI4-Lite)
     - Word i holds string bytes 4i to 4i+3, byte 4i in bits 7:0.
   * - 0x100 to 0x128
     - Counters
     - RO
     - 0 (core)
     - Below.

"(core)" marks a register cleared by the core reset, and "(AXI4-Lite)" one cleared by the AXI4-Lite reset. STATUS bit
0 is 1 from the end of a core reset until the sweep has ended. Neither reset clears the strings or their lengths, and
they are undefined until first committed.

.. list-table:: IRQ_STATUS and IRQ_ENABLE bits
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Event
     - Set when
   * - 0
     - Flow lost
     - a segment with flag flow lost leaves on fwd_out (at the core edge after its tlast transfer)
   * - 1
     - Unpaired segment
     - a segment with flag unpaired leaves on fwd_out
   * - 2
     - Pass-through segment
     - a segment with flag pass-through leaves on fwd_out
   * - 3
     - Stale
     - a segment with flag stale leaves on fwd_out
   * - 4
     - Site rejected
     - a segment with flag site rejected leaves on fwd_out
   * - 5
     - Descriptor group dropped
     - the ingress drops a group during pairing

.. list-table:: Counters (32 bits, wrap to 0, core domain)
   :header-rows: 1
   :widths: 10 20 70

   * - Address
     - Name
     - Counts
   * - 0x100
     - SEGMENTS_IN
     - Segments accepted on fwd_in, at the transfer of the last beat. Beats dropped after a core reset count nothing.
   * - 0x104
     - SEGMENTS_OUT
     - Segments sent on fwd_out, at the tlast transfer. A segment cut by a core reset counts nothing.
   * - 0x108
     - SITES_APPLIED
     - Sites applied by the merge, up to MERGE_UNITS in a cycle.
   * - 0x10C
     - SITES_REJECTED
     - Segments with flag site rejected, at the tlast transfer.
   * - 0x110
     - PASSTHROUGH
     - Segments with flag pass-through, at the tlast transfer.
   * - 0x114
     - UNPAIRED
     - Segments with flag unpaired, at the tlast transfer.
   * - 0x118
     - FLOW_LOST
     - Segments with flag flow lost, at the tlast transfer.
   * - 0x11C
     - STALE
     - Segments with flag stale, at the tlast transfer.
   * - 0x120
     - GROUPS_DROPPED
     - Descriptor groups dropped by pairing.
   * - 0x124
     - REV_HEADERS
     - Headers sent on rev_out, at their transfer.
   * - 0x128
     - REV_INEXACT
     - Headers sent on rev_out with flag inexact.

A segment with several flags counts in each of their counters.

String load
~~~~~~~~~~~

A string is loaded by writing up to 16 staging words, writing STRING_SELECT with the index and length, and writing
STRING_COMMIT with bit 0 set (any non-zero wstrb). The commit copies all 64 staging bytes and the length into the
selected string as one whole. Its B response comes only after the string store has been written, and STATUS bit 1 is
1 in between. The staging buffer and STRING_SELECT keep their contents after a commit. Only the first L bytes of a
string of length L are used.

Resets
------

Each reset is seen by its domain's logic two edges of that domain's clock after it is asserted, and is released four
to five edges after the port rises. clk_axil keeps running through a reset of either domain alone. While both are
asserted, clk_axil stops and clkdiv_phase is 0. The AXI4-Lite domain's synchronizer runs on clk_axil, so with both
asserted it is released only after the core reset. Every AXI4-Lite ready and valid output falls as soon as
axil_aresetn falls, with no clock edge, and stays low until the AXI4-Lite reset ends. This holds at power-up too,
while clk_axil is stopped and the AXI4-Lite flops still hold their power-up values.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During
     - After
   * - Core (rst_n)
     - fwd_in_tready, desc_ready, rev_in_ready, fwd_out_tvalid, rev_out_valid and irq are low at every core edge
       from the fourth after rst_n falls, and axil_awready and axil_arready at every clk_axil edge from the third.
       axil_wready is then high only for a write whose AW was taken before. A segment being sent on fwd_out is cut
       without tlast. Everything in the datapath is lost, including transfers accepted in the first three core
       cycles.
     - fwd_in_tready, desc_ready and rev_in_ready rise between 132 and 140 core cycles after rst_n rises, once the
       sweep has ended. The ingress drops fwd_in beats up to the next one with start of segment. The AXI4-Lite
       readies return within 10 core cycles. The next segment out starts with start of segment.
   * - AXI4-Lite (axil_aresetn)
     - Every AXI4-Lite ready and valid output is low from the fall of axil_aresetn on. Transfers in flight are
       abandoned without a response. The datapath, counters and irq run on.
     - axil_awready and axil_arready are high, with no transfer in progress, by the eighth clk_axil edge after
       axil_aresetn rises.

A write that sees the core reset asserted at any clk_axil edge from its first transfer until it is carried out ends
with SLVERR and has no effect. A write is carried out at the clk_axil edge after both AW and W have been taken. A
read ends with SLVERR and returns 0 when the core reset is asserted at its AR transfer or at the clk_axil edge after
it. In these two rules the core reset counts as asserted at the clk_axil edges from the third core edge after rst_n
falls until it ends. Every other transfer ends with OKAY, and a response already presented keeps its value when a
core reset comes while it waits for BREADY or RREADY. An OKAY write has therefore always taken effect. A core-domain
register read while the core reset clears it returns its old value or its reset value. A write abandoned by an
AXI4-Lite reset may or may not take effect, and a commit then writes the whole string or nothing.

After a core reset every flow record is empty. Until a flow restarts with a SYN its segments carry flag flow lost
with offset 0, and its reverse headers carry untracked. A group of which some descriptors were accepted before the
reset keeps only the later ones. If its segment arrives complete after the reset, it is paired with that rest, and
the flushed sites are not applied.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Resource
     - Requests
     - Outcome
   * - Tracker bank read port
     - Forward lookup and reverse read of one bank
     - Forward first. The reverse read waits while forward lookups read the bank. A lookup that repeats the previous
       flow does not read it.
   * - Tracker record
     - Lookups of one flow in consecutive cycles
     - Each sees the previous one's update, through forwarding.
   * - Tracker record
     - Reverse read of a flow written in the same or previous cycle
     - The reverse read sees the new record.
   * - Tracker banks
     - Reset sweep and any lookup or read
     - No lookup or read during the sweep. The stream inputs are not ready.
   * - String store port
     - Descriptor's string read and an AXI4-Lite commit
     - The commit takes the port for one core cycle and the read waits. Old or new string by the rule below, never a
       mix.
   * - Egress buffer
     - Write and read
     - Never meet. Writes on even cycles, reads on odd.
   * - Counter
     - Read while it counts
     - The value after one core edge between the AR transfer and RVALID. The order within that edge is free.
   * - IRQ_STATUS bit
     - Clear and event at one core edge
     - The event wins and the bit stays 1.
   * - String in use
     - Commit while flows use the string
     - Later descriptors get the new bytes and length. Retransmits are no longer exact.

Tracker banks
~~~~~~~~~~~~~

A forward lookup reads the bank of its flow (flow bits 2:0) in the cycle it is made, and writes it one cycle later.
The reverse path reads a bank only in a cycle in which no forward lookup reads it. A forward lookup that repeats the
previous lookup's flow uses the forwarded record and leaves the bank's read port free. Forward lookups are never
delayed by the reverse path.

Lookups are made in segment order, and each sees every earlier lookup's update. A reverse read sees every update
written up to and including its own cycle. At the ports, a forward segment's lookup falls after the transfer of its
last beat on fwd_in and before the transfer of its first beat on fwd_out, and a reverse header's read falls between its
rev_in transfer and its first cycle of rev_out_valid. A reverse header therefore sees the record from before a segment
of the same flow when its rev_out_valid rose before that segment's last beat was accepted, and from after it when its
rev_in transfer came after that segment's first beat left. When the two intervals overlap, either is correct.

The reverse latency is 5 cycles when no forward lookup reads the same bank. With one flow repeated back to back only
the first lookup of the run reads the bank, so the latency is at most 6. Each cycle in which a lookup reads the bank
adds one. One-beat segments of different flows of one bank in every cycle delay the reverse path for as long as they
last, and rev_in_ready falls once the input stage and the skid register are full. The requirements bound the latency
only without contention, at 6 cycles.

During a core reset and the 128-cycle sweep after it, no lookup is made and no reverse header is accepted.

String store
~~~~~~~~~~~~

Descriptors read their strings when they are accepted, and the queue keeps the bytes. A descriptor accepted before
the W transfer of a commit uses the old string, and one accepted after its B transfer uses the new one. One accepted
in between uses one or the other, whole (bytes and length together). A commit costs the descriptor path one cycle.

Egress buffer
~~~~~~~~~~~~~

Writes and reads never meet on a macro. A rewritten segment is read only when its last beat, checksum and tracker
result are in. A pass-through segment is read as soon as its first beat is written, and its reads never overtake its
writes. No segment overtakes another. While fwd_out_tready is held high, the egress never holds fwd_in_tready low,
whatever the mix of segment lengths (specification, section Rates). When fwd_out_tready is low the buffer fills, and
fwd_in_tready falls before any beat in flight would find it full. Nothing is lost or duplicated.

Counters and interrupt status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A counter or IRQ_STATUS bit takes an event at the core edge after it, and REV_HEADERS and REV_INEXACT take a header
at the second core edge after its rev_out transfer. A counter read returns the counter's value after one core edge
between the AR transfer and the first cycle of RVALID. Events in that window may or may not be included. Two reads
of one counter with no wrap in between never decrease.

irq rises one core cycle after an enabled IRQ_STATUS bit is set. A write to IRQ_STATUS clears the bits written as 1
at one core edge between its W and B transfers. An event at that edge leaves its bit set, and an event after it sets
the bit again. irq follows the clear one core cycle later. A read of IRQ_STATUS in flight together with such a write
returns the value from before or after it.

String changed while flows use it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit changes the bytes and the length used for every later descriptor of that index. Segments already sent keep
the old string, and the flow records are not touched. A retransmit of a segment rewritten with the old string is
rewritten with the new one. Its bytes then differ from the original, and if the length changed, the bytes after the
site are renumbered off by the difference. Nothing flags this. The integration notes give the procedure that avoids
it.

Outside this description
------------------------

The following inputs are outside this description. The outputs are then undefined, but the block never hangs, and the
next segment or descriptor group that follows the rules is handled normally.

- A segment whose byte count differs from its IP total length.
- tkeep other than all ones on a beat that is not the last, or not contiguous from bit 0.
- Start of segment missing on a first beat or set on a later one, or flow and tag changing within a segment.
- A descriptor group out of segment order, or tags that are not consecutive.
- A no-site descriptor without last, which takes the next group into its own, so that group counts as lost.
- A descriptor that names a string never committed.
