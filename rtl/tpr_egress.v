// Egress buffer with per-segment metadata, header patch and the fwd_out register slice.
module tpr_egress (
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
  input  wire [3:0]   in_ihl,
  input  wire         in_unpaired,      // on every beat
  input  wire         in_rejected,      // with in_last
  input  wire         in_rewritable,
  input  wire [31:0]  in_seq,
  input  wire [10:0]  in_step,
  input  wire [15:0]  in_length,
  input  wire [15:0]  in_ip_checksum,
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

  localparam ENTRIES = 16;
  localparam [9:0] BUFFER_LIMIT = 10'd509;   // beats in use before in_ready falls
  localparam [4:0] ENTRY_LIMIT = 5'd13;      // entries in use before in_ready falls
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
  reg  [9:0]   write_pointer_reg;         // next beat written to the buffer
  reg  [9:0]   read_pointer_reg;          // next beat read from the buffer
  reg  [9:0]   output_pointer_reg;        // next beat loaded into the output register
  reg  [4:0]   allocate_pointer_reg;      // next free entry
  reg  [4:0]   read_entry_reg;            // entry of the beat at the read pointer
  reg  [4:0]   output_entry_reg;          // entry of the beat at the output pointer
  reg  [4:0]   finalize_pointer_reg;      // next entry to finalize
  reg  [4:0]   finalized_pointer_reg;     // entries whose finalize has completed
  reg          hold_valid_reg;
  reg  [511:0] hold_data_reg;
  reg          in_ready_reg;
  reg          force_head_reg;

  wire in_accept = in_valid & in_ready_reg;
  wire [9:0] accept_pointer = write_pointer_reg + {9'd0, hold_valid_reg};
  wire [9:0] beats_used = accept_pointer - read_pointer_reg;
  wire [4:0] entries_by_output = allocate_pointer_reg - output_entry_reg;
  wire [4:0] entries_by_finalize = allocate_pointer_reg - finalized_pointer_reg;
  wire [4:0] entries_used = (entries_by_output > entries_by_finalize) ? entries_by_output : entries_by_finalize;

  assign in_ready = in_ready_reg;

  // ENTRY FIELDS
  wire [ENTRIES*10-1:0] entry_flow;
  wire [ENTRIES-1:0]    entry_passthrough;
  wire [ENTRIES*4-1:0]  entry_ihl;
  reg  [ENTRIES-1:0]    entry_complete;
  reg  [ENTRIES-1:0]    entry_ready;
  wire [ENTRIES*10-1:0] entry_last_pointer;
  wire [ENTRIES*6-1:0]  entry_last_count;    // bytes in the last beat minus one
  wire [ENTRIES-1:0]    entry_unpaired;
  reg  [ENTRIES-1:0]    entry_rejected;
  wire [ENTRIES-1:0]    entry_rewritable;
  reg  [ENTRIES-1:0]    entry_lost;
  reg  [ENTRIES-1:0]    entry_stale;
  wire [ENTRIES*32-1:0] entry_seq;           // received, then renumbered
  wire [ENTRIES*11-1:0] entry_step;
  wire [ENTRIES*16-1:0] entry_length;        // received, then patched
  wire [ENTRIES*16-1:0] entry_ip_checksum;   // received, then patched
  wire [ENTRIES*16-1:0] entry_sum;           // partial sum, then the TCP checksum

  // LAST BEAT BYTE COUNT
  wire [6:0] count_less_one = in_count - 7'd1;
  wire [5:0] last_count = count_less_one[5:0];

  // WRITE SIDE
  wire [4:0] allocate_index = allocate_pointer_reg;
  wire [4:0] complete_index = in_first ? allocate_pointer_reg : allocate_pointer_reg - 5'd1;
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

  // RESULT QUEUE
  // Results come in lookup order without backpressure. At most the segments in the checksum stages and one at the
  // egress input can have a result waiting, so four places suffice.
  wire [4*34-1:0] result_queue;
  reg  [2:0]      result_write_reg;
  reg  [2:0]      result_read_reg;

  wire result_available = (result_write_reg != result_read_reg);
  wire [33:0] result_head = result_queue[34*result_read_reg[1:0] +: 34];

  // FINALIZE
  reg        finalize_valid_reg;
  reg [3:0]  finalize_entry_reg;
  reg [31:0] finalize_seq_reg;
  reg [15:0] finalize_length_reg;
  reg [15:0] finalize_old_length_reg;
  reg [15:0] finalize_old_checksum_reg;
  reg [15:0] finalize_sum_reg;
  reg        finalize_lost_reg;
  reg        finalize_stale_reg;

  wire [3:0] finalize_index = finalize_pointer_reg[3:0];
  wire finalize_rewritable = entry_rewritable[finalize_index];
  wire finalize_issue = (finalize_pointer_reg != allocate_pointer_reg) & entry_complete[finalize_index]
                        & (~finalize_rewritable | result_available);
  wire result_pop = finalize_issue & finalize_rewritable;
  wire [10:0] finalize_step = entry_step[11*finalize_index +: 11];

  always @(posedge clk) begin
    if (core_reset) begin
      result_write_reg <= 3'd0;
      result_read_reg <= 3'd0;
      finalize_valid_reg <= 1'b0;
    end else begin
      if (result_valid) begin
        result_write_reg <= result_write_reg + 3'd1;
      end
      if (result_pop) begin
        result_read_reg <= result_read_reg + 3'd1;
      end
      finalize_valid_reg <= finalize_issue;
    end
  end

  genvar place;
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

  wire finalize_clock;

  tpr_clock_gate u_finalize_gate (
    .clk         (clk),
    .enable      (finalize_issue),
    .test_enable (test_enable),
    .gated_clock (finalize_clock)
  );

  always @(posedge finalize_clock) begin
    finalize_entry_reg <= finalize_index;
    finalize_seq_reg <= entry_seq[32*finalize_index +: 32] + result_head[31:0];
    finalize_length_reg <= entry_length[16*finalize_index +: 16] + {{5{finalize_step[10]}}, finalize_step};
    finalize_old_length_reg <= entry_length[16*finalize_index +: 16];
    finalize_old_checksum_reg <= entry_ip_checksum[16*finalize_index +: 16];
    finalize_sum_reg <= entry_sum[16*finalize_index +: 16];
    finalize_lost_reg <= finalize_rewritable & result_head[32];
    finalize_stale_reg <= finalize_rewritable & result_head[33];
  end

  // The IP header checksum follows RFC 1624, HC' = ~(~HC + ~m + m').
  wire [15:0] tcp_checksum = ~ones_sum3(finalize_sum_reg, finalize_seq_reg[31:16], finalize_seq_reg[15:0]);
  wire [15:0] ip_checksum = ~ones_sum3(~finalize_old_checksum_reg, ~finalize_old_length_reg, finalize_length_reg);

  // ENTRY UPDATES
  wire [ENTRIES-1:0] allocate_select = {{(ENTRIES-1){1'b0}}, 1'b1} << allocate_index[3:0];
  wire [ENTRIES-1:0] complete_select = {{(ENTRIES-1){1'b0}}, 1'b1} << complete_index[3:0];
  wire [ENTRIES-1:0] finalize_select = {{(ENTRIES-1){1'b0}}, 1'b1} << finalize_entry_reg;
  integer e;

  always @(posedge clk) begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (in_accept & in_first & allocate_select[e]) begin
        entry_rejected[e] <= 1'b0;
        entry_lost[e] <= 1'b0;
        entry_stale[e] <= 1'b0;
        entry_complete[e] <= 1'b0;
        entry_ready[e] <= 1'b0;
      end
      if (in_accept & in_last & complete_select[e]) begin
        entry_complete[e] <= 1'b1;
        entry_rejected[e] <= in_rejected;
      end
      if (finalize_valid_reg & finalize_select[e]) begin
        entry_ready[e] <= 1'b1;
        entry_lost[e] <= finalize_lost_reg;
        entry_stale[e] <= finalize_stale_reg;
      end
      if (core_reset) begin
        entry_complete[e] <= 1'b0;
        entry_ready[e] <= 1'b0;
      end
    end
  end

  // Wide entry fields sit behind clock gates, three per entry: written at the first beat, at the last beat, and at
  // the last beat or the finalize, where the finalize wins.
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : entries
      wire start_write = in_accept & in_first & allocate_select[entry];
      wire end_write = in_accept & in_last & complete_select[entry];
      wire finalize_write = finalize_valid_reg & finalize_select[entry];
      wire start_clock;
      wire end_clock;
      wire header_clock;
      reg  [9:0]  flow;
      reg         passthrough;
      reg  [3:0]  ihl;
      reg         unpaired;
      reg  [9:0]  last_pointer;
      reg  [5:0]  last_count_reg;
      reg         rewritable;
      reg  [10:0] step;
      reg  [31:0] seq;
      reg  [15:0] length;
      reg  [15:0] header_checksum;
      reg  [15:0] sum;

      tpr_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start_write),
        .test_enable (test_enable),
        .gated_clock (start_clock)
      );

      tpr_clock_gate u_end_gate (
        .clk         (clk),
        .enable      (end_write),
        .test_enable (test_enable),
        .gated_clock (end_clock)
      );

      tpr_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (end_write | finalize_write),
        .test_enable (test_enable),
        .gated_clock (header_clock)
      );

      always @(posedge start_clock) begin
        flow <= in_flow;
        passthrough <= in_passthrough;
        ihl <= in_ihl;
        unpaired <= in_unpaired;
      end

      always @(posedge end_clock) begin
        last_pointer <= accept_pointer;
        last_count_reg <= last_count;
        rewritable <= in_rewritable;
        step <= in_step;
      end

      always @(posedge header_clock) begin
        seq <= finalize_write ? finalize_seq_reg : in_seq;
        length <= finalize_write ? finalize_length_reg : in_length;
        header_checksum <= finalize_write ? ip_checksum : in_ip_checksum;
        sum <= finalize_write ? tcp_checksum : in_sum;
      end

      assign entry_flow[10*entry +: 10] = flow;
      assign entry_passthrough[entry] = passthrough;
      assign entry_ihl[4*entry +: 4] = ihl;
      assign entry_unpaired[entry] = unpaired;
      assign entry_last_pointer[10*entry +: 10] = last_pointer;
      assign entry_last_count[6*entry +: 6] = last_count_reg;
      assign entry_rewritable[entry] = rewritable;
      assign entry_step[11*entry +: 11] = step;
      assign entry_seq[32*entry +: 32] = seq;
      assign entry_length[16*entry +: 16] = length;
      assign entry_ip_checksum[16*entry +: 16] = header_checksum;
      assign entry_sum[16*entry +: 16] = sum;
    end
  endgenerate

  // READ SCHEDULE
  // Each pair's read data stays on its macro outputs until the pair is read again, so the two beats read in an
  // odd cycle are taken from there in the next two cycles. A pair is read again only once its beat leaves.
  reg        output_valid_reg;

  wire [1:0] held_beats = read_pointer_reg[1:0] - output_pointer_reg[1:0];
  wire [9:0] read_pointer_next = read_pointer_reg + 10'd1;
  wire [4:0] read_entry_next = read_entry_reg + 5'd1;
  wire [3:0] head_index = read_entry_reg[3:0];
  wire [3:0] next_index = read_entry_next[3:0];

  wire head_allocated = (read_entry_reg != allocate_pointer_reg);
  wire head_released = head_allocated & (entry_passthrough[head_index] | entry_ready[head_index] | force_head_reg);
  wire head_complete = entry_complete[head_index];
  wire [9:0] head_last_pointer = entry_last_pointer[10*head_index +: 10];
  wire next_released = (read_entry_next != allocate_pointer_reg)
                       & (entry_passthrough[next_index] | entry_ready[next_index]);
  wire next_complete = entry_complete[next_index];
  wire [9:0] next_last_pointer = entry_last_pointer[10*next_index +: 10];

  wire first_written = (read_pointer_reg != write_pointer_reg);
  wire second_written = (read_pointer_next != write_pointer_reg);
  wire first_is_last = head_complete & (read_pointer_reg == head_last_pointer);
  wire second_is_last = first_is_last ? (next_complete & (read_pointer_next == next_last_pointer))
                                      : (head_complete & (read_pointer_next == head_last_pointer));
  wire second_released = ~first_is_last | next_released;

  wire output_take = (held_beats != 2'd0) & (~output_valid_reg | fwd_out_tready);
  wire first_space = (held_beats != 2'd2) | output_take;
  wire second_space = (held_beats == 2'd0) | ((held_beats == 2'd1) & output_take);

  wire read_first = read_phase & first_written & head_released & first_space;
  wire read_second = read_first & second_written & second_released & second_space;

  // BUFFER MACROS
  wire [511:0] pair_read_data [0:1];
  wire [1:0]   pair_enable;
  wire [7:0]   pair_address [0:1];
  wire [511:0] pair_write_data [0:1];

  genvar pair;
  generate
    for (pair = 0; pair < 2; pair = pair + 1) begin : pairs
      wire write_lead = (write_pointer_reg[0] == pair);
      wire read_lead = (read_pointer_reg[0] == pair);
      wire write_enable = write_lead ? write_first : write_second;
      wire read_enable = read_lead ? read_first : read_second;
      wire [7:0] write_address = write_lead ? write_pointer_reg[8:1] : write_pointer_next[8:1];
      wire [7:0] read_address = read_lead ? read_pointer_reg[8:1] : read_pointer_next[8:1];

      assign pair_enable[pair] = write_phase_reg ? write_enable : read_enable;
      assign pair_address[pair] = write_phase_reg ? write_address : read_address;
      assign pair_write_data[pair] = (write_lead & hold_valid_reg) ? hold_data_reg : in_data;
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
  wire [1:0] beats_read = {1'b0, read_first} + {1'b0, read_second};
  wire [1:0] segments_read = {1'b0, read_first & first_is_last} + {1'b0, read_second & second_is_last};

  always @(posedge clk) begin
    if (core_reset) begin
      write_pointer_reg <= 10'd0;
      read_pointer_reg <= 10'd0;
      allocate_pointer_reg <= 5'd0;
      read_entry_reg <= 5'd0;
      finalize_pointer_reg <= 5'd0;
      finalized_pointer_reg <= 5'd0;
      force_head_reg <= 1'b0;
      in_ready_reg <= 1'b0;
    end else begin
      write_pointer_reg <= write_pointer_reg + {8'd0, beats_written};
      read_pointer_reg <= read_pointer_reg + {8'd0, beats_read};
      read_entry_reg <= read_entry_reg + {3'd0, segments_read};
      if (in_accept & in_first) begin
        allocate_pointer_reg <= allocate_pointer_reg + 5'd1;
      end
      if (finalize_issue) begin
        finalize_pointer_reg <= finalize_pointer_reg + 5'd1;
      end
      if (finalize_valid_reg) begin
        finalized_pointer_reg <= finalized_pointer_reg + 5'd1;
      end

      // A segment that cannot end inside the buffer is outside the specification; it is sent unpatched as its
      // beats arrive so that the buffer never locks up.
      if (segments_read != 2'd0) begin
        force_head_reg <= 1'b0;
      end else if (head_allocated & ~head_released & ~head_complete & (beats_used >= FORCE_LEVEL)) begin
        force_head_reg <= 1'b1;
      end

      in_ready_reg <= (beats_used <= BUFFER_LIMIT) & (entries_used <= ENTRY_LIMIT);
    end
  end

  // OUTPUT CONTEXT
  reg  [1:0]   output_beat_reg;          // beat of the segment: 0, 1, or 2 for any later beat
  reg  [4:0]   segment_flags_reg;
  reg          segment_patch_reg;
  reg  [511:0] output_data_reg;
  reg  [63:0]  output_keep_reg;
  reg          output_last_reg;
  reg  [15:0]  output_user_reg;

  wire [3:0]  output_index = output_entry_reg[3:0];
  wire [511:0] output_beat = output_pointer_reg[0] ? pair_read_data[1] : pair_read_data[0];
  wire        output_is_last = entry_complete[output_index]
                               & (output_pointer_reg == entry_last_pointer[10*output_index +: 10]);
  wire        output_first = (output_beat_reg == 2'd0);
  wire [5:0]  output_count = entry_last_count[6*output_index +: 6];
  wire [3:0]  output_ihl = entry_ihl[4*output_index +: 4];
  wire [15:0] output_length = entry_length[16*output_index +: 16];
  wire [15:0] output_ip_checksum = entry_ip_checksum[16*output_index +: 16];
  wire [31:0] output_seq = entry_seq[32*output_index +: 32];
  wire [15:0] output_tcp_checksum = entry_sum[16*output_index +: 16];

  // Flags and the patch decision are taken at the first beat and held for the segment.
  wire [4:0] entry_flags = {entry_rejected[output_index], entry_passthrough[output_index],
                            entry_unpaired[output_index], entry_stale[output_index], entry_lost[output_index]};
  wire entry_patch = entry_ready[output_index] & entry_rewritable[output_index] & ~entry_passthrough[output_index];
  wire [4:0] output_flags = output_first ? entry_flags : segment_flags_reg;
  wire output_patch = output_first ? entry_patch : segment_patch_reg;

  // HEADER PATCH
  wire [31:0] sequence_word = 32'd2 << output_ihl;
  wire [31:0] checksum_word = 32'd16 << output_ihl;
  wire patch_beat0 = output_patch & (output_beat_reg == 2'd0);
  wire patch_beat1 = output_patch & (output_beat_reg == 2'd1);
  wire [511:0] patched_beat;

  genvar lane;
  generate
    for (lane = 0; lane < 64; lane = lane + 1) begin : patch
      localparam integer WORD0 = lane / 4;
      localparam integer WORD1 = 16 + lane / 4;
      localparam integer BYTE = lane % 4;

      wire [7:0] length_byte = (lane == 2) ? output_length[15:8] : output_length[7:0];
      wire [7:0] ip_checksum_byte = (lane == 10) ? output_ip_checksum[15:8] : output_ip_checksum[7:0];
      wire [7:0] seq_byte = output_seq[31-8*BYTE -: 8];
      wire [7:0] tcp_byte = output_tcp_checksum[15-8*(BYTE%2) -: 8];

      wire select_length = patch_beat0 && (lane == 2 || lane == 3);
      wire select_ip_checksum = patch_beat0 && (lane == 10 || lane == 11);
      wire select_seq = (patch_beat0 && sequence_word[WORD0]) || (patch_beat1 && sequence_word[WORD1]);
      wire select_tcp = BYTE < 2 && ((patch_beat0 && checksum_word[WORD0]) || (patch_beat1 && checksum_word[WORD1]));

      assign patched_beat[8*lane +: 8] = select_length      ? length_byte
                                       : select_ip_checksum ? ip_checksum_byte
                                       : select_seq         ? seq_byte
                                       : select_tcp         ? tcp_byte
                                       : output_beat[8*lane +: 8];
    end
  endgenerate

  // OUTPUT KEEP
  wire [63:0] last_keep = ~({{63{1'b1}}, 1'b0} << output_count);

  // OUTPUT REGISTER SLICE
  always @(posedge clk) begin
    if (core_reset) begin
      output_valid_reg <= 1'b0;
      output_pointer_reg <= 10'd0;
      output_entry_reg <= 5'd0;
      output_beat_reg <= 2'd0;
      segment_flags_reg <= 5'd0;
      segment_patch_reg <= 1'b0;
    end else begin
      if (output_take) begin
        output_valid_reg <= 1'b1;
        output_pointer_reg <= output_pointer_reg + 10'd1;
        if (output_is_last) begin
          output_entry_reg <= output_entry_reg + 5'd1;
          output_beat_reg <= 2'd0;
        end else if (output_beat_reg != 2'd2) begin
          output_beat_reg <= output_beat_reg + 2'd1;
        end
        if (output_first) begin
          segment_flags_reg <= entry_flags;
          segment_patch_reg <= entry_patch;
        end
      end else if (fwd_out_tready) begin
        output_valid_reg <= 1'b0;
      end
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
    output_keep_reg <= output_is_last ? last_keep : {64{1'b1}};
    output_user_reg <= {output_flags, output_first, entry_flow[10*output_index +: 10]};
  end

  always @(posedge clk) begin
    if (core_reset) begin
      output_last_reg <= 1'b0;
    end else if (output_take) begin
      output_last_reg <= output_is_last;
    end
  end

  assign fwd_out_tdata = output_data_reg;
  assign fwd_out_tkeep = output_keep_reg;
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
