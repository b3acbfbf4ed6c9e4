// Egress buffer with per-segment metadata, header patch and the fwd_out register slice.
module tpr_egress #(
  parameter ENTRIES = 169                // segments in the buffer at once
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         test_enable,

  // BEATS FROM THE CHECKSUM
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [511:0] in_data,
  input  wire [6:0]   in_count,         // bytes in the beat, 1 to 64
  input  wire         in_first,
  input  wire         in_last,
  input  wire [9:0]   in_flow,
  input  wire         in_passthrough,
  input  wire         in_unpaired,      // on every beat
  input  wire         in_rejected,      // with in_last
  input  wire         in_rewritable,
  input  wire [31:0]  in_seq,
  input  wire [10:0]  in_step,
  input  wire [15:0]  in_sum,

  // TRACKER RESULTS
  input  wire         result_valid,
  input  wire [31:0]  result_offset,
  input  wire         result_lost,
  input  wire         result_stale,

  // FORWARD OUTPUT
  output wire [511:0] fwd_out_tdata,
  output wire [63:0]  fwd_out_tkeep,
  output wire         fwd_out_tlast,
  output wire [15:0]  fwd_out_tuser,
  output wire         fwd_out_tvalid,
  input  wire         fwd_out_tready,

  // EVENTS
  output wire         event_segment_out,
  output wire         event_flow_lost,
  output wire         event_stale,
  output wire         event_unpaired,
  output wire         event_passthrough,
  output wire         event_site_rejected
);

  localparam INDEX_BITS = $clog2(ENTRIES);
  localparam ENTRY_BITS = INDEX_BITS + 1;
  localparam [INDEX_BITS:0] ENTRY_COUNT = ENTRIES;
  localparam RECORD_BITS = 69;               // output fields of one entry
  localparam PENDING = 4;                    // segments between their last beat and their finalize
  localparam [9:0] BUFFER_LIMIT = 10'd509;   // beats in use before in_ready falls
  localparam [ENTRY_BITS-1:0] ENTRY_LIMIT = ENTRIES - 3;     // entries in use before in_ready falls
  localparam [ENTRY_BITS-1:0] PENDING_LIMIT = PENDING - 2;   // pending places in use before in_ready falls
  localparam [9:0] FORCE_LEVEL = 10'd384;    // beats of one open segment that release it unpatched

  // ONE'S COMPLEMENT HELPERS
  // Sum of three words with end-around carry; a zero result becomes 0xFFFF because every sum taken here has a
  // nonzero term, and the full recomputation gives 0xFFFF in that case.
  function [15:0] ones_sum3;
    input [15:0] a;
    input [15:0] b;
    input [15:0] c;
    reg   [15:0] partial;
    reg   [15:0] carry;
    reg   [15:0] rotated;
    reg   [16:0] plain;
    reg   [15:0] plus_one;
    reg   [15:0] folded;
    begin
      partial = a ^ b ^ c;
      carry = (a & b) | (a & c) | (b & c);
      rotated = {carry[14:0], carry[15]};
      plain = {1'b0, partial} + {1'b0, rotated};
      plus_one = partial + rotated + 16'd1;
      folded = plain[16] ? plus_one : plain[15:0];
      ones_sum3 = (folded == 16'd0) ? 16'hFFFF : folded;
    end
  endfunction

  // Entry pointers count segments modulo at least twice the entry count, and every live entry lies at most ENTRIES
  // behind the allocate pointer, so an entry is behind a pointer when it is farther from the allocate pointer. The
  // entry a pointer names is kept beside it as an index modulo ENTRIES.
  function entry_behind;
    input [ENTRY_BITS-1:0] entry;
    input [ENTRY_BITS-1:0] pointer;
    input [ENTRY_BITS-1:0] newest;
    begin
      entry_behind = (newest - entry) > (newest - pointer);
    end
  endfunction

  function [INDEX_BITS-1:0] index_step;
    input [INDEX_BITS-1:0] index;
    input [1:0]            amount;
    reg   [INDEX_BITS:0]   sum;
    reg   [INDEX_BITS:0]   wrapped;
    begin
      sum = {1'b0, index} + {{(INDEX_BITS-1){1'b0}}, amount};
      wrapped = (sum >= ENTRY_COUNT) ? sum - ENTRY_COUNT : sum;
      index_step = wrapped[INDEX_BITS-1:0];
    end
  endfunction

  // CYCLE PARITY
  // Even cycles write the buffer and odd cycles read it.
  reg write_phase_reg;

  always @(posedge clk) begin
    if (core_reset) begin
      write_phase_reg <= 1'b1;
    end else begin
      write_phase_reg <= ~write_phase_reg;
    end
  end

  wire read_phase = ~write_phase_reg;

  // POINTERS
  reg  [9:0]            write_pointer_reg;       // next beat written to the buffer
  reg  [9:0]            accept_pointer_reg;      // next beat accepted, the write pointer plus a held beat
  reg  [9:0]            read_pointer_reg;        // next beat read from the buffer
  reg  [9:0]            take_pointer_reg;        // next beat taken from the macro outputs
  reg  [ENTRY_BITS-1:0] allocate_pointer_reg;    // entry of the next first beat
  reg  [ENTRY_BITS-1:0] complete_pointer_reg;    // entry of the next last beat
  reg  [ENTRY_BITS-1:0] finalize_pointer_reg;    // next entry to finalize
  reg  [ENTRY_BITS-1:0] finalized_pointer_reg;   // entries whose finalize has completed
  reg  [ENTRY_BITS-1:0] read_entry_reg;          // entry of the beat at the read pointer
  reg  [ENTRY_BITS-1:0] take_entry_reg;          // entry of the beat at the take pointer
  reg  [INDEX_BITS-1:0] allocate_index_reg;
  reg  [INDEX_BITS-1:0] complete_index_reg;
  reg  [INDEX_BITS-1:0] finalize_index_reg;
  reg                   hold_valid_reg;
  reg  [511:0]          hold_data_reg;
  reg                   in_ready_reg;
  reg                   force_head_reg;

  wire in_accept = in_valid & in_ready_reg;
  wire [9:0] beats_used = accept_pointer_reg - read_pointer_reg;
  wire [ENTRY_BITS-1:0] entries_by_take = allocate_pointer_reg - take_entry_reg;
  wire [ENTRY_BITS-1:0] entries_by_finalize = allocate_pointer_reg - finalized_pointer_reg;
  wire [ENTRY_BITS-1:0] entries_used = (entries_by_take > entries_by_finalize) ? entries_by_take : entries_by_finalize;
  wire [ENTRY_BITS-1:0] pending_used = complete_pointer_reg - finalize_pointer_reg;

  assign in_ready = in_ready_reg;

  // WRITE SIDE
  wire write_first = write_phase_reg & (hold_valid_reg | in_accept);
  wire write_second = write_phase_reg & hold_valid_reg & in_accept;
  wire [9:0] write_pointer_next = write_pointer_reg + 10'd1;

  always @(posedge clk) begin
    if (core_reset) begin
      hold_valid_reg <= 1'b0;
    end else begin
      hold_valid_reg <= read_phase & in_accept;
    end
  end

  wire hold_clock;

  tpr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_phase & in_accept),
    .test_enable (test_enable),
    .gated_clock (hold_clock)
  );

  always @(posedge hold_clock) begin
    hold_data_reg <= in_data;
  end

  // WRITE DATA SELECT
  // The held beat goes to the pair that leads the next write. That select drives all 1,024 data inputs of the
  // buffer, so it is registered in the read cycle before the write, in one copy per pair and 32-bit word that can sit
  // beside its own bits. keep stops synthesis from merging the copies.
  wire [31:0] write_hold;                   // pair 1 in the upper half

  genvar word;
  genvar pair;
  generate
    for (pair = 0; pair < 2; pair = pair + 1) begin : write_hold_pair
      for (word = 0; word < 16; word = word + 1) begin : write_hold_copy
        (* keep *) reg write_hold_reg;

        (* keep *) always @(posedge clk) begin
          if (core_reset) begin
            write_hold_reg <= 1'b0;
          end else begin
            write_hold_reg <= read_phase & in_accept & (write_pointer_reg[0] == pair);
          end
        end

        assign write_hold[16*pair + word] = write_hold_reg;
      end
    end
  endgenerate

  // LAST BEAT MARKS
  // One bit per buffer beat, so segment ends need no pointer per entry.
  reg [511:0] beat_last_reg;

  always @(posedge clk) begin
    if (in_accept) begin
      beat_last_reg[accept_pointer_reg[8:0]] <= in_last;
    end
  end

  // PENDING FINALIZE
  // Fields needed only from the last beat to the finalize. A tracker result comes one cycle after its segment's last
  // beat, so back-to-back one-beat segments keep two places in use and never reach the limit.
  wire [PENDING-1:0]    pending_rewritable;
  wire [PENDING-1:0]    pending_rejected;
  wire [PENDING*11-1:0] pending_step;
  wire [PENDING*32-1:0] pending_seq;
  wire [PENDING*16-1:0] pending_sum;

  genvar place;
  generate
    for (place = 0; place < PENDING; place = place + 1) begin : pending_places
      wire        pending_clock;
      reg         rewritable;
      reg         rejected;
      reg  [10:0] step;
      reg  [31:0] seq;
      reg  [15:0] sum;

      tpr_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (in_accept & in_last & (complete_pointer_reg[1:0] == place)),
        .test_enable (test_enable),
        .gated_clock (pending_clock)
      );

      always @(posedge pending_clock) begin
        rewritable <= in_rewritable;
        rejected <= in_rejected;
        step <= in_step;
        seq <= in_seq;
        sum <= in_sum;
      end

      assign pending_rewritable[place] = rewritable;
      assign pending_rejected[place] = rejected;
      assign pending_step[11*place +: 11] = step;
      assign pending_seq[32*place +: 32] = seq;
      assign pending_sum[16*place +: 16] = sum;
    end
  endgenerate

  // RESULT QUEUE
  // Results come in lookup order without backpressure. At most the segments in the checksum stages and one at the
  // egress input can have a result waiting, so four places suffice.
  wire [4*34-1:0] result_queue;
  reg  [2:0]      result_write_reg;
  reg  [2:0]      result_read_reg;

  wire result_available = (result_write_reg != result_read_reg);
  wire [33:0] result_head = result_queue[34*result_read_reg[1:0] +: 34];

  generate
    for (place = 0; place < 4; place = place + 1) begin : result_places
      wire       result_clock;
      reg [33:0] result;

      tpr_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_valid & (result_write_reg[1:0] == place)),
        .test_enable (test_enable),
        .gated_clock (result_clock)
      );

      always @(posedge result_clock) begin
        result <= {result_stale, result_lost, result_offset};
      end

      assign result_queue[34*place +: 34] = result;
    end
  endgenerate

  // FINALIZE
  // The finalize takes two stages, the sequence number addition and then the TCP checksum, whose register feeds
  // every entry with nothing but wire.
  reg                   finalize_valid_reg;
  reg  [INDEX_BITS-1:0] finalize_entry_reg;
  reg  [31:0]           finalize_seq_reg;
  reg  [15:0]           finalize_sum_reg;
  reg  [19:0]           finalize_offset_reg;
  reg  [10:0]           finalize_step_reg;
  reg                   finalize_rewritable_reg;
  reg                   finalize_rejected_reg;
  reg                   finalize_lost_reg;
  reg                   finalize_stale_reg;
  reg                   write_valid_reg;
  reg  [INDEX_BITS-1:0] write_entry_reg;
  reg  [15:0]           write_checksum_reg;
  reg  [19:0]           write_offset_reg;
  reg  [10:0]           write_step_reg;
  reg                   write_rewritable_reg;
  reg                   write_rejected_reg;
  reg                   write_lost_reg;
  reg                   write_stale_reg;

  wire [1:0] pending_index = finalize_pointer_reg[1:0];
  wire finalize_rewritable = pending_rewritable[pending_index];
  wire finalize_issue = (finalize_pointer_reg != complete_pointer_reg) & (~finalize_rewritable | result_available);
  wire result_pop = finalize_issue & finalize_rewritable;

  always @(posedge clk) begin
    if (core_reset) begin
      result_write_reg <= 3'd0;
      result_read_reg <= 3'd0;
      finalize_valid_reg <= 1'b0;
      write_valid_reg <= 1'b0;
    end else begin
      if (result_valid) begin
        result_write_reg <= result_write_reg + 3'd1;
      end
      if (result_pop) begin
        result_read_reg <= result_read_reg + 3'd1;
      end
      finalize_valid_reg <= finalize_issue;
      write_valid_reg <= finalize_valid_reg;
    end
  end

  wire finalize_clock;

  tpr_clock_gate u_finalize_gate (
    .clk         (clk),
    .enable      (finalize_issue),
    .test_enable (test_enable),
    .gated_clock (finalize_clock)
  );

  // The tracker's offset is D or D - S, a signed 20-bit value, so 20 bits are kept for the output.
  always @(posedge finalize_clock) begin
    finalize_entry_reg <= finalize_index_reg;
    finalize_seq_reg <= pending_seq[32*pending_index +: 32] + result_head[31:0];
    finalize_sum_reg <= pending_sum[16*pending_index +: 16];
    finalize_offset_reg <= result_head[19:0];
    finalize_step_reg <= pending_step[11*pending_index +: 11];
    finalize_rewritable_reg <= finalize_rewritable;
    finalize_rejected_reg <= pending_rejected[pending_index];
    finalize_lost_reg <= finalize_rewritable & result_head[32];
    finalize_stale_reg <= finalize_rewritable & result_head[33];
  end

  wire write_clock;

  tpr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (finalize_valid_reg),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always @(posedge write_clock) begin
    write_entry_reg <= finalize_entry_reg;
    write_checksum_reg <= ~ones_sum3(finalize_sum_reg, finalize_seq_reg[31:16], finalize_seq_reg[15:0]);
    write_offset_reg <= finalize_offset_reg;
    write_step_reg <= finalize_step_reg;
    write_rewritable_reg <= finalize_rewritable_reg;
    write_rejected_reg <= finalize_rejected_reg;
    write_lost_reg <= finalize_lost_reg;
    write_stale_reg <= finalize_stale_reg;
  end

  // ENTRIES
  // Each entry is written in three groups behind its own clock gates: at the first beat, at the last beat and at
  // the finalize. The take reads whole records through a one-hot select, and the read schedule reads only the
  // pass-through bits through another.
  reg  [ENTRIES-1:0]              take_select_reg;     // one-hot entry of the beat at the take pointer
  reg  [ENTRIES-1:0]              read_select_reg;     // one-hot entry of the beat at the read pointer
  wire [ENTRIES-1:0]              entry_passthrough;
  wire [ENTRIES*4-1:0]            entry_ihl;
  wire [ENTRIES*RECORD_BITS-1:0]  entry_record;

  wire [6:0] count_less_one = in_count - 7'd1;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : entries
      wire        start_clock;
      wire        end_clock;
      wire        finalize_write_clock;
      reg  [9:0]  flow;
      reg         passthrough;
      reg         unpaired;
      reg  [3:0]  ihl;
      reg  [5:0]  last_count;
      reg  [19:0] offset;
      reg  [10:0] step;
      reg  [15:0] checksum;
      reg         rewritable;
      reg         rejected;
      reg         lost;
      reg         stale;

      tpr_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (in_accept & in_first & (allocate_index_reg == entry)),
        .test_enable (test_enable),
        .gated_clock (start_clock)
      );

      tpr_clock_gate u_end_gate (
        .clk         (clk),
        .enable      (in_accept & in_last & (complete_index_reg == entry)),
        .test_enable (test_enable),
        .gated_clock (end_clock)
      );

      tpr_clock_gate u_finalize_gate (
        .clk         (clk),
        .enable      (write_valid_reg & (write_entry_reg == entry)),
        .test_enable (test_enable),
        .gated_clock (finalize_write_clock)
      );

      always @(posedge start_clock) begin
        flow <= in_flow;
        passthrough <= in_passthrough;
        unpaired <= in_unpaired;
        ihl <= in_data[3:0];
      end

      always @(posedge end_clock) begin
        last_count <= count_less_one[5:0];
      end

      always @(posedge finalize_write_clock) begin
        offset <= write_offset_reg;
        step <= write_step_reg;
        checksum <= write_checksum_reg;
        rewritable <= write_rewritable_reg;
        rejected <= write_rejected_reg;
        lost <= write_lost_reg;
        stale <= write_stale_reg;
      end

      assign entry_passthrough[entry] = passthrough;
      assign entry_ihl[4*entry +: 4] = ihl;
      assign entry_record[RECORD_BITS*entry +: RECORD_BITS] = {flow, passthrough, unpaired, last_count, offset, step,
                                                               checksum, rewritable, rejected, lost, stale};
    end
  endgenerate

  reg [RECORD_BITS-1:0] take_record;

  always @* begin : record_select
    integer e;

    take_record = {RECORD_BITS{1'b0}};
    for (e = 0; e < ENTRIES; e = e + 1) begin
      take_record = take_record | ({RECORD_BITS{take_select_reg[e]}} & entry_record[RECORD_BITS*e +: RECORD_BITS]);
    end
  end

  // READ SCHEDULE
  // Each pair's read data stays on its macro outputs until the pair is read again, so the two beats read in an
  // odd cycle are taken from there in the next two cycles. A pair is read again only once its beat leaves.
  reg        patch_valid_reg;
  reg        output_valid_reg;
  wire [1:0] held_last_marks;            // last marks of the beats held on the two pairs' outputs

  wire [1:0] held_beats = read_pointer_reg[1:0] - take_pointer_reg[1:0];
  wire [9:0] read_pointer_next = read_pointer_reg + 10'd1;
  wire [ENTRY_BITS-1:0] read_entry_next = read_entry_reg + 1'b1;
  wire [ENTRIES-1:0] next_select = {read_select_reg[ENTRIES-2:0], read_select_reg[ENTRIES-1]};

  // LOOKAHEAD
  // The read pointer and the read entry move only at the end of a read cycle, so the last marks of the two beats at
  // the read pointer and the pass-through bits of the two entries there are looked up in the write cycle before,
  // which takes the 512-way and the entry-wide selects out of the read enables. A mark or an entry written at the end
  // of that cycle is taken from the input.
  reg first_mark_reg;
  reg second_mark_reg;
  reg head_passthrough_reg;
  reg next_passthrough_reg;

  wire head_passthrough = |(read_select_reg & entry_passthrough);
  wire first_mark_now = in_accept & (accept_pointer_reg[8:0] == read_pointer_reg[8:0]);
  wire second_mark_now = in_accept & (accept_pointer_reg[8:0] == read_pointer_next[8:0]);
  wire head_entry_now = in_accept & in_first & (allocate_pointer_reg == read_entry_reg);
  wire next_entry_now = in_accept & in_first & (allocate_pointer_reg == read_entry_next);

  always @(posedge clk) begin
    first_mark_reg <= first_mark_now ? in_last : beat_last_reg[read_pointer_reg[8:0]];
    second_mark_reg <= second_mark_now ? in_last : beat_last_reg[read_pointer_next[8:0]];
    head_passthrough_reg <= head_entry_now ? in_passthrough : head_passthrough;
    next_passthrough_reg <= next_entry_now ? in_passthrough : |(next_select & entry_passthrough);
  end

  wire head_allocated = (read_entry_reg != allocate_pointer_reg);
  wire head_finalized = entry_behind(read_entry_reg, finalized_pointer_reg, allocate_pointer_reg);
  wire head_released = head_allocated & (head_passthrough_reg | head_finalized | force_head_reg);
  wire head_waiting = head_allocated & ~(head_passthrough | head_finalized | force_head_reg);
  wire head_complete = (read_entry_reg != complete_pointer_reg);
  wire next_finalized = entry_behind(read_entry_next, finalized_pointer_reg, allocate_pointer_reg);
  wire next_released = (read_entry_next != allocate_pointer_reg) & (next_passthrough_reg | next_finalized);

  // A beat is read only once written, and its mark is written with it.
  wire first_written = (read_pointer_reg != write_pointer_reg);
  wire second_written = (read_pointer_next != write_pointer_reg);
  wire first_is_last = first_mark_reg;
  wire second_is_last = second_mark_reg;
  wire second_released = ~first_is_last | next_released;

  // READY OUTCOMES
  // fwd_out_tready arrives with 40% of the period spent outside the block. Every enable and next state that depends
  // on it is formed from flops for both of its values, and the ready picks one last. The pick is written as AND-OR
  // gates, because Yosys moves a multiplexer of two like cells in front of them (opt_share), which put the ready
  // back at the start of the outcome logic. keep holds the outcomes as nets of their own.
  wire ready = fwd_out_tready;
  wire waiting = ~fwd_out_tready;
  wire held_any = (held_beats != 2'd0);

  (* keep *) wire output_take_ready = patch_valid_reg;
  (* keep *) wire output_take_waiting = patch_valid_reg & ~output_valid_reg;
  (* keep *) wire beat_take_ready = held_any;
  (* keep *) wire beat_take_waiting = held_any & (~patch_valid_reg | ~output_valid_reg);

  (* keep *) wire output_take = (ready & output_take_ready) | (waiting & output_take_waiting);
  (* keep *) wire beat_take = (ready & beat_take_ready) | (waiting & beat_take_waiting);

  // READ ENABLES
  // With the ready asserted a held beat always moves on, so the first read always has room and the second has room
  // unless two beats are held.
  wire read_allowed = read_phase & first_written & head_released;
  wire second_allowed = second_written & second_released;
  wire take_waiting = (held_beats != 2'd0) & (~patch_valid_reg | ~output_valid_reg);
  wire first_space_waiting = (held_beats != 2'd2) | take_waiting;
  wire second_space_waiting = (held_beats == 2'd0) | ((held_beats == 2'd1) & take_waiting);
  wire second_space_ready = (held_beats == 2'd0) | (held_beats == 2'd1);

  (* keep *) wire read_first_ready = read_allowed;
  (* keep *) wire read_second_ready = read_allowed & second_allowed & second_space_ready;
  (* keep *) wire read_first_waiting = read_allowed & first_space_waiting;
  (* keep *) wire read_second_waiting = read_allowed & second_allowed & second_space_waiting;

  // READ POINTER OUTCOMES
  wire [1:0] beats_read_ready = {1'b0, read_first_ready} + {1'b0, read_second_ready};
  wire [1:0] beats_read_waiting = {1'b0, read_first_waiting} + {1'b0, read_second_waiting};
  wire [1:0] segments_read_ready = {1'b0, read_first_ready & first_is_last}
                                 + {1'b0, read_second_ready & second_is_last};
  wire [1:0] segments_read_waiting = {1'b0, read_first_waiting & first_is_last}
                                   + {1'b0, read_second_waiting & second_is_last};

  (* keep *) wire [9:0] read_pointer_ready = read_pointer_reg + {8'd0, beats_read_ready};
  (* keep *) wire [9:0] read_pointer_waiting = read_pointer_reg + {8'd0, beats_read_waiting};
  (* keep *) wire [ENTRY_BITS-1:0] read_entry_ready = read_entry_reg + {{(ENTRY_BITS-2){1'b0}}, segments_read_ready};
  (* keep *) wire [ENTRY_BITS-1:0] read_entry_waiting = read_entry_reg
                                                      + {{(ENTRY_BITS-2){1'b0}}, segments_read_waiting};
  (* keep *) wire read_moves_ready = (segments_read_ready != 2'd0);
  (* keep *) wire read_moves_waiting = (segments_read_waiting != 2'd0);
  (* keep *) wire read_shift_one_ready = (segments_read_ready == 2'd1);
  (* keep *) wire read_shift_one_waiting = (segments_read_waiting == 2'd1);
  (* keep *) wire read_shift_two_ready = (segments_read_ready == 2'd2);
  (* keep *) wire read_shift_two_waiting = (segments_read_waiting == 2'd2);

  (* keep *) wire read_moves = (ready & read_moves_ready) | (waiting & read_moves_waiting);
  (* keep *) wire read_shift_one = (ready & read_shift_one_ready) | (waiting & read_shift_one_waiting);
  (* keep *) wire read_shift_two = (ready & read_shift_two_ready) | (waiting & read_shift_two_waiting);

  // BUFFER MACROS
  wire [511:0] pair_read_data [0:1];
  wire [1:0]   pair_enable;
  wire [7:0]   pair_address [0:1];
  wire [511:0] pair_write_data [0:1];

  generate
    for (pair = 0; pair < 2; pair = pair + 1) begin : pairs
      wire write_lead = (write_pointer_reg[0] == pair);
      wire read_lead = (read_pointer_reg[0] == pair);
      wire write_enable = write_lead ? write_first : write_second;
      (* keep *) wire read_enable_ready = read_lead ? read_first_ready : read_second_ready;
      (* keep *) wire read_enable_waiting = read_lead ? read_first_waiting : read_second_waiting;
      (* keep *) wire enable_ready = write_phase_reg ? write_enable : read_enable_ready;
      (* keep *) wire enable_waiting = write_phase_reg ? write_enable : read_enable_waiting;
      (* keep *) wire read_enable = (ready & read_enable_ready) | (waiting & read_enable_waiting);
      wire [7:0] write_address = write_lead ? write_pointer_reg[8:1] : write_pointer_next[8:1];
      wire [7:0] read_address = read_lead ? read_pointer_reg[8:1] : read_pointer_next[8:1];

      assign pair_enable[pair] = (ready & enable_ready) | (waiting & enable_waiting);
      assign pair_address[pair] = write_phase_reg ? write_address : read_address;
      for (word = 0; word < 16; word = word + 1) begin : write_words
        assign pair_write_data[pair][32*word +: 32] = write_hold[16*pair + word] ? hold_data_reg[32*word +: 32]
                                                                             : in_data[32*word +: 32];
      end

      reg held_last;

      always @(posedge clk) begin
        if (read_enable) begin
          held_last <= read_lead ? first_is_last : second_is_last;
        end
      end

      assign held_last_marks[pair] = held_last;
    end
  endgenerate

  tpr_sram_egress u_buffer0 (
    .clk          (clk),
    .enable       (pair_enable[0]),
    .write_enable (write_phase_reg),
    .address      (pair_address[0]),
    .write_data   (pair_write_data[0][255:0]),
    .read_data    (pair_read_data[0][255:0])
  );

  tpr_sram_egress u_buffer1 (
    .clk          (clk),
    .enable       (pair_enable[0]),
    .write_enable (write_phase_reg),
    .address      (pair_address[0]),
    .write_data   (pair_write_data[0][511:256]),
    .read_data    (pair_read_data[0][511:256])
  );

  tpr_sram_egress u_buffer2 (
    .clk          (clk),
    .enable       (pair_enable[1]),
    .write_enable (write_phase_reg),
    .address      (pair_address[1]),
    .write_data   (pair_write_data[1][255:0]),
    .read_data    (pair_read_data[1][255:0])
  );

  tpr_sram_egress u_buffer3 (
    .clk          (clk),
    .enable       (pair_enable[1]),
    .write_enable (write_phase_reg),
    .address      (pair_address[1]),
    .write_data   (pair_write_data[1][511:256]),
    .read_data    (pair_read_data[1][511:256])
  );

  // POINTER UPDATES
  wire [1:0] beats_written = {1'b0, write_first} + {1'b0, write_second};

  always @(posedge clk) begin
    if (core_reset) begin
      write_pointer_reg <= 10'd0;
      accept_pointer_reg <= 10'd0;
      read_pointer_reg <= 10'd0;
      allocate_pointer_reg <= {ENTRY_BITS{1'b0}};
      complete_pointer_reg <= {ENTRY_BITS{1'b0}};
      finalize_pointer_reg <= {ENTRY_BITS{1'b0}};
      finalized_pointer_reg <= {ENTRY_BITS{1'b0}};
      read_entry_reg <= {ENTRY_BITS{1'b0}};
      allocate_index_reg <= {INDEX_BITS{1'b0}};
      complete_index_reg <= {INDEX_BITS{1'b0}};
      finalize_index_reg <= {INDEX_BITS{1'b0}};
      read_select_reg <= {{(ENTRIES-1){1'b0}}, 1'b1};
      force_head_reg <= 1'b0;
      in_ready_reg <= 1'b0;
    end else begin
      write_pointer_reg <= write_pointer_reg + {8'd0, beats_written};
      accept_pointer_reg <= accept_pointer_reg + {9'd0, in_accept};
      read_pointer_reg <= ({10{ready}} & read_pointer_ready) | ({10{waiting}} & read_pointer_waiting);
      read_entry_reg <= ({ENTRY_BITS{ready}} & read_entry_ready) | ({ENTRY_BITS{waiting}} & read_entry_waiting);
      if (read_shift_one) begin
        read_select_reg <= next_select;
      end else if (read_shift_two) begin
        read_select_reg <= {read_select_reg[ENTRIES-3:0], read_select_reg[ENTRIES-1:ENTRIES-2]};
      end
      if (in_accept & in_first) begin
        allocate_pointer_reg <= allocate_pointer_reg + 1'b1;
        allocate_index_reg <= index_step(allocate_index_reg, 2'd1);
      end
      if (in_accept & in_last) begin
        complete_pointer_reg <= complete_pointer_reg + 1'b1;
        complete_index_reg <= index_step(complete_index_reg, 2'd1);
      end
      if (finalize_issue) begin
        finalize_pointer_reg <= finalize_pointer_reg + 1'b1;
        finalize_index_reg <= index_step(finalize_index_reg, 2'd1);
      end
      if (write_valid_reg) begin
        finalized_pointer_reg <= finalized_pointer_reg + 1'b1;
      end

      // A segment that cannot end inside the buffer is outside the specification; it is sent unpatched as its
      // beats arrive so that the buffer never locks up.
      if (read_moves) begin
        force_head_reg <= 1'b0;
      end else if (head_waiting & ~head_complete & (beats_used >= FORCE_LEVEL)) begin
        force_head_reg <= 1'b1;
      end

      in_ready_reg <= (beats_used <= BUFFER_LIMIT) & (entries_used <= ENTRY_LIMIT) & (pending_used <= PENDING_LIMIT);
    end
  end

  // TAKE PAIR SELECT
  // The pair select drives all 512 bits of the take multiplexer, which span the whole datapath, so it is held in
  // one copy per 32-bit word that can sit beside its own bits. Every copy toggles with each beat taken, as bit 0
  // of the take pointer does, and keep stops synthesis from merging them.
  wire [15:0] take_pair;

  generate
    for (word = 0; word < 16; word = word + 1) begin : take_pair_copy
      (* keep *) reg take_pair_reg;

      (* keep *) always @(posedge clk) begin
        if (core_reset) begin
          take_pair_reg <= 1'b0;
        end else if (beat_take) begin
          take_pair_reg <= ~take_pair_reg;
        end
      end

      assign take_pair[word] = take_pair_reg;
    end
  endgenerate

  // TAKE
  // A beat leaves the macro outputs for the patch stage together with its entry's fields. Flags and the patch
  // decision are taken at the first beat and held for the segment, and fields written at the finalize count only
  // once it has completed.
  reg  [1:0]   take_beat_reg;            // beat of the segment: 0, 1, or 2 for any later beat
  reg  [4:0]   segment_flags_reg;
  reg          segment_patch_reg;

  reg  [511:0] take_data;

  always @* begin : pair_select
    integer w;

    for (w = 0; w < 16; w = w + 1) begin
      take_data[32*w +: 32] = take_pair[w] ? pair_read_data[1][32*w +: 32] : pair_read_data[0][32*w +: 32];
    end
  end

  wire         take_is_last = held_last_marks[take_pair[0]];
  wire         take_first = (take_beat_reg == 2'd0);
  wire         take_finalized = entry_behind(take_entry_reg, finalized_pointer_reg, allocate_pointer_reg);
  wire [9:0]   take_flow;
  wire         take_passthrough;
  wire         take_unpaired;
  wire [5:0]   take_count;
  wire [19:0]  take_offset;
  wire [10:0]  take_step;
  wire [15:0]  take_checksum;
  wire         take_rewritable;
  wire         take_rejected;
  wire         take_lost;
  wire         take_stale;

  assign {take_flow, take_passthrough, take_unpaired, take_count, take_offset, take_step, take_checksum,
          take_rewritable, take_rejected, take_lost, take_stale} = take_record;

  // The take moves to the next entry on a last beat, and holds the select at a first beat it did not take.
  (* keep *) wire take_advance_ready = beat_take_ready & take_is_last;
  (* keep *) wire take_advance_waiting = beat_take_waiting & take_is_last;
  (* keep *) wire take_holds_first_ready = take_first & ~beat_take_ready;
  (* keep *) wire take_holds_first_waiting = take_first & ~beat_take_waiting;
  (* keep *) wire take_advance = (ready & take_advance_ready) | (waiting & take_advance_waiting);

  wire [ENTRY_BITS-1:0] take_entry_next = take_entry_reg + 1'b1;
  (* keep *) wire [ENTRY_BITS-1:0] take_entry_ready = take_advance_ready ? take_entry_next : take_entry_reg;
  (* keep *) wire [ENTRY_BITS-1:0] take_entry_waiting = take_advance_waiting ? take_entry_next : take_entry_reg;

  wire [4:0] entry_flags = {take_finalized & take_rejected, take_passthrough, take_unpaired,
                            take_finalized & take_stale, take_finalized & take_lost};
  wire entry_patch = take_finalized & take_rewritable & ~take_passthrough;

  // SEQUENCE WORD SELECT
  // The IHL is kept in the entry from the segment's first beat, so the word that holds the sequence number in the
  // beat at the take pointer is known a cycle ahead. Its select is registered in one copy per word, and the take
  // crosses the beat once, in the gather of the chosen word. The register reloads while the take waits at a first
  // beat, because that beat's entry may be written after the take pointer has reached it.
  reg  [3:0]  current_ihl;               // entry at the take pointer
  reg  [3:0]  following_ihl;             // the entry after it
  reg  [3:0]  take_ihl_reg;
  wire [15:0] sequence_select;

  always @* begin : ihl_select
    integer e;

    current_ihl = 4'd0;
    following_ihl = 4'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      current_ihl = current_ihl | ({4{take_select_reg[e]}} & entry_ihl[4*e +: 4]);
      following_ihl = following_ihl | ({4{take_select_reg[(e + ENTRIES - 1) % ENTRIES]}} & entry_ihl[4*e +: 4]);
    end
  end

  wire [31:0] current_word = 32'd2 << current_ihl;
  wire [31:0] following_word = 32'd2 << following_ihl;

  always @(posedge clk) begin
    take_ihl_reg <= take_advance ? following_ihl : current_ihl;
  end

  generate
    for (word = 0; word < 16; word = word + 1) begin : sequence_select_copy
      reg sequence_select_reg;

      (* keep *) wire select_ready = take_advance_ready       ? following_word[word]
                                   : take_holds_first_ready ? current_word[word]
                                   :                          current_word[16 + word];
      (* keep *) wire select_waiting = take_advance_waiting       ? following_word[word]
                                     : take_holds_first_waiting ? current_word[word]
                                     :                            current_word[16 + word];

      always @(posedge clk) begin
        sequence_select_reg <= (ready & select_ready) | (waiting & select_waiting);
      end

      assign sequence_select[word] = sequence_select_reg;
    end
  endgenerate

  // RECEIVED HEADER FIELDS
  // The length, the IP header checksum and the sequence number are patched from the values in the beat itself, so
  // an entry keeps only the step, the tracker offset and the new TCP checksum. The sequence number is picked and
  // the length added here, and the rest is done in the patch stage.
  wire [15:0] take_length = {take_data[8*2 +: 8], take_data[8*3 +: 8]} + {{5{take_step[10]}}, take_step};
  reg  [31:0] take_seq;

  always @* begin : sequence_gather
    integer w;

    take_seq = 32'd0;
    for (w = 0; w < 16; w = w + 1) begin
      take_seq = take_seq
               | ({32{sequence_select[w]}}
                  & {take_data[32*w +: 8], take_data[32*w+8 +: 8], take_data[32*w+16 +: 8], take_data[32*w+24 +: 8]});
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      take_pointer_reg <= 10'd0;
      take_entry_reg <= {ENTRY_BITS{1'b0}};
      take_select_reg <= {{(ENTRIES-1){1'b0}}, 1'b1};
      take_beat_reg <= 2'd0;
      segment_flags_reg <= 5'd0;
      segment_patch_reg <= 1'b0;
    end else begin
      if (beat_take) begin
        take_pointer_reg <= take_pointer_reg + 10'd1;
        if (take_is_last) begin
          take_beat_reg <= 2'd0;
        end else if (take_beat_reg != 2'd2) begin
          take_beat_reg <= take_beat_reg + 2'd1;
        end
        if (take_first) begin
          segment_flags_reg <= entry_flags;
          segment_patch_reg <= entry_patch;
        end
      end
      take_entry_reg <= ({ENTRY_BITS{ready}} & take_entry_ready) | ({ENTRY_BITS{waiting}} & take_entry_waiting);
      if (take_advance) begin
        take_select_reg <= {take_select_reg[ENTRIES-2:0], take_select_reg[ENTRIES-1]};
      end
    end
  end

  // PATCH STAGE
  // The header arithmetic starts from this register rather than from the macro outputs, whose read takes most of
  // the cycle.
  reg  [511:0] patch_data_reg;
  reg          patch_last_reg;
  reg  [1:0]   patch_beat_reg;
  reg  [4:0]   patch_flags_reg;
  reg          patch_enable_reg;
  reg  [9:0]   patch_flow_reg;
  reg  [5:0]   patch_count_reg;
  reg  [19:0]  patch_offset_reg;
  reg  [15:0]  patch_checksum_reg;
  reg  [3:0]   patch_ihl_reg;
  reg  [31:0]  patch_seq_reg;            // as received
  reg  [15:0]  patch_length_reg;         // patched

  always @(posedge clk) begin
    if (core_reset) begin
      patch_valid_reg <= 1'b0;
    end else if (beat_take) begin
      patch_valid_reg <= 1'b1;
    end else if (output_take) begin
      patch_valid_reg <= 1'b0;
    end
  end

  wire patch_clock;

  tpr_clock_gate u_patch_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (test_enable),
    .gated_clock (patch_clock)
  );

  always @(posedge patch_clock) begin
    patch_data_reg <= take_data;
    patch_last_reg <= take_is_last;
    patch_beat_reg <= take_beat_reg;
    patch_flags_reg <= take_first ? entry_flags : segment_flags_reg;
    patch_enable_reg <= take_first ? entry_patch : segment_patch_reg;
    patch_flow_reg <= take_flow;
    patch_count_reg <= take_count;
    patch_offset_reg <= take_offset;
    patch_checksum_reg <= take_checksum;
    patch_ihl_reg <= take_ihl_reg;
    patch_seq_reg <= take_seq;
    patch_length_reg <= take_length;
  end

  // PATCHED FIELDS
  // The IP header checksum follows RFC 1624, HC' = ~(~HC + ~m + m').
  wire        patch_first = (patch_beat_reg == 2'd0);
  wire [31:0] sequence_word = 32'd2 << patch_ihl_reg;
  wire [31:0] checksum_word = 32'd16 << patch_ihl_reg;
  wire [15:0] received_length = {patch_data_reg[8*2 +: 8], patch_data_reg[8*3 +: 8]};
  wire [15:0] received_ip_checksum = {patch_data_reg[8*10 +: 8], patch_data_reg[8*11 +: 8]};
  wire [31:0] patched_seq = patch_seq_reg + {{12{patch_offset_reg[19]}}, patch_offset_reg};
  wire [15:0] patched_ip_checksum = ~ones_sum3(~received_ip_checksum, ~received_length, patch_length_reg);

  // HEADER PATCH
  wire patch_beat0 = patch_enable_reg & (patch_beat_reg == 2'd0);
  wire patch_beat1 = patch_enable_reg & (patch_beat_reg == 2'd1);
  wire [511:0] patched_beat;

  genvar lane;
  generate
    for (lane = 0; lane < 64; lane = lane + 1) begin : patch
      localparam integer WORD0 = lane / 4;
      localparam integer WORD1 = 16 + lane / 4;
      localparam integer BYTE = lane % 4;

      wire [7:0] length_byte = (lane == 2) ? patch_length_reg[15:8] : patch_length_reg[7:0];
      wire [7:0] ip_checksum_byte = (lane == 10) ? patched_ip_checksum[15:8] : patched_ip_checksum[7:0];
      wire [7:0] seq_byte = patched_seq[31-8*BYTE -: 8];
      wire [7:0] tcp_byte = patch_checksum_reg[15-8*(BYTE%2) -: 8];

      wire select_length = patch_beat0 && (lane == 2 || lane == 3);
      wire select_ip_checksum = patch_beat0 && (lane == 10 || lane == 11);
      wire select_seq = (patch_beat0 && sequence_word[WORD0]) || (patch_beat1 && sequence_word[WORD1]);
      wire select_tcp = BYTE < 2 && ((patch_beat0 && checksum_word[WORD0]) || (patch_beat1 && checksum_word[WORD1]));

      assign patched_beat[8*lane +: 8] = select_length      ? length_byte
                                       : select_ip_checksum ? ip_checksum_byte
                                       : select_seq         ? seq_byte
                                       : select_tcp         ? tcp_byte
                                       : patch_data_reg[8*lane +: 8];
    end
  endgenerate

  // OUTPUT KEEP
  wire [63:0] last_keep = ~({{63{1'b1}}, 1'b0} << patch_count_reg);

  // OUTPUT REGISTER SLICE
  reg  [511:0] output_data_reg;
  // Every beat carries at least its first byte, so keep bit 0 is a constant 1
  // and has no register.
  reg  [63:1]  output_keep_reg;
  reg          output_last_reg;
  reg  [15:0]  output_user_reg;

  always @(posedge clk) begin
    if (core_reset) begin
      output_valid_reg <= 1'b0;
      output_last_reg <= 1'b0;
    end else if (output_take) begin
      output_valid_reg <= 1'b1;
      output_last_reg <= patch_last_reg;
    end else if (fwd_out_tready) begin
      output_valid_reg <= 1'b0;
    end
  end

  wire output_clock;

  tpr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_take),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always @(posedge output_clock) begin
    output_data_reg <= patched_beat;
    output_keep_reg <= patch_last_reg ? last_keep[63:1] : {63{1'b1}};
    output_user_reg <= {patch_flags_reg, patch_first, patch_flow_reg};
  end

  assign fwd_out_tdata = output_data_reg;
  assign fwd_out_tkeep = {output_keep_reg, 1'b1};
  assign fwd_out_tlast = output_last_reg;
  assign fwd_out_tuser = output_user_reg;
  assign fwd_out_tvalid = output_valid_reg;

  // EVENTS
  wire segment_sent = output_valid_reg & fwd_out_tready & output_last_reg;

  assign event_segment_out = segment_sent;
  assign event_flow_lost = segment_sent & output_user_reg[11];
  assign event_stale = segment_sent & output_user_reg[12];
  assign event_unpaired = segment_sent & output_user_reg[13];
  assign event_passthrough = segment_sent & output_user_reg[14];
  assign event_site_rejected = segment_sent & output_user_reg[15];

endmodule
