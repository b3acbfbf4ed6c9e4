// TCP checksum sum over the rewritten segment, pseudo-header, and the tracker lookup at the last beat.
module tpr_checksum (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         test_enable,

  // BEATS FROM THE MERGE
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
  input  wire         in_syn,
  input  wire [31:0]  in_seq,
  input  wire [10:0]  in_step,
  input  wire         in_several,       // with in_last
  input  wire [31:0]  in_point,

  // TRACKER LOOKUP
  output wire         lookup_valid,
  input  wire         lookup_ready,
  output wire [9:0]   lookup_flow,
  output wire [31:0]  lookup_seq,
  output wire         lookup_syn,
  output wire [10:0]  lookup_step,
  output wire         lookup_several,
  output wire [31:0]  lookup_point,
  output wire         lookup_rejected,

  // BEATS TO THE EGRESS
  output wire         out_valid,
  input  wire         out_ready,
  output wire [511:0] out_data,
  output wire [6:0]   out_count,
  output wire         out_first,
  output wire         out_last,
  output wire [9:0]   out_flow,
  output wire         out_passthrough,
  output wire         out_unpaired,     // on every beat
  output wire         out_rejected,     // with out_last
  output wire         out_rewritable,
  output wire [31:0]  out_seq,
  output wire [10:0]  out_step,
  output wire [15:0]  out_sum           // one's complement sum without the sequence number
);

  // Level sizes of a 3:2 compressor tree.
  function integer level_count;
    input integer inputs;
    input integer level;
    integer step;
    integer count;
    begin
      count = inputs;
      for (step = 0; step < level; step = step + 1) begin
        count = (count / 3) * 2 + (count % 3);
      end
      level_count = count;
    end
  endfunction

  function integer level_offset;
    input integer inputs;
    input integer level;
    integer step;
    integer offset;
    begin
      offset = 0;
      for (step = 0; step < level; step = step + 1) begin
        offset = offset + level_count(inputs, step);
      end
      level_offset = offset;
    end
  endfunction

  localparam FIRST_INPUTS  = 32;
  localparam FIRST_LEVELS  = 5;
  localparam FIRST_NODES   = level_offset(FIRST_INPUTS, FIRST_LEVELS + 1);
  localparam FIRST_OUTPUTS = level_count(FIRST_INPUTS, FIRST_LEVELS);
  localparam SECOND_INPUTS = FIRST_OUTPUTS + 2;
  localparam SECOND_LEVELS = 4;
  localparam SECOND_NODES  = level_offset(SECOND_INPUTS, SECOND_LEVELS + 1);

  // PIPELINE CONTROL
  reg  stage1_valid_reg;
  reg  stage2_valid_reg;

  wire stage2_free = ~stage2_valid_reg | out_ready;
  wire stage1_free = ~stage1_valid_reg | stage2_free;
  wire stage1_advance = stage1_valid_reg & stage2_free;
  wire needs_lookup = in_last & in_rewritable;
  wire in_accept = in_valid & in_ready;

  assign in_ready = stage1_free & (~needs_lookup | lookup_ready);

  always @(posedge clk) begin
    if (core_reset) begin
      stage1_valid_reg <= 1'b0;
      stage2_valid_reg <= 1'b0;
    end else begin
      if (stage1_free) begin
        stage1_valid_reg <= in_accept;
      end
      if (stage2_free) begin
        stage2_valid_reg <= stage1_advance;
      end
    end
  end

  // TRACKER LOOKUP
  assign lookup_valid = in_valid & needs_lookup & stage1_free;
  assign lookup_flow = in_flow;
  assign lookup_seq = in_seq;
  assign lookup_syn = in_syn;
  assign lookup_step = in_step;
  assign lookup_several = in_several;
  assign lookup_point = in_point;
  assign lookup_rejected = in_rejected;

  // BEAT POSITION
  reg second_beat_reg;                  // next beat is the second of its segment
  reg [15:0] length_hold_reg;

  wire [15:0] beat_length = {in_data[8*2 +: 8], in_data[8*3 +: 8]};

  always @(posedge clk) begin
    if (core_reset) begin
      second_beat_reg <= 1'b0;
    end else if (in_accept) begin
      second_beat_reg <= in_first & ~in_last;
    end
  end

  wire hold_clock;

  tpr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (in_accept & in_first),
    .test_enable (test_enable),
    .gated_clock (hold_clock)
  );

  always @(posedge hold_clock) begin
    length_hold_reg <= beat_length;
  end

  wire [15:0] segment_length = in_first ? beat_length : length_hold_reg;

  // BYTE MASK
  // Bytes of the IP header other than the addresses, the sequence number and the TCP checksum count as zero.
  wire [4:0] ihl_words = {1'b0, in_ihl};
  wire [31:0] header_word = ~(32'hFFFF_FFFF << ihl_words);
  wire [31:0] sequence_word = 32'd2 << ihl_words;
  wire [31:0] checksum_word = 32'd16 << ihl_words;
  wire [63:0] byte_used;

  genvar lane;
  generate
    for (lane = 0; lane < 64; lane = lane + 1) begin : mask
      localparam integer WORD0 = lane / 4;
      localparam integer WORD1 = 16 + lane / 4;
      localparam LOW_HALF = (lane % 4) < 2;
      localparam ADDRESS_BYTE = (lane >= 12) && (lane < 20);

      wire ip_header = header_word[WORD0] && !ADDRESS_BYTE;
      wire sequence0 = sequence_word[WORD0];
      wire sequence1 = sequence_word[WORD1];
      wire checksum0 = checksum_word[WORD0] && LOW_HALF;
      wire checksum1 = checksum_word[WORD1] && LOW_HALF;
      wire masked = (in_first & (ip_header | sequence0 | checksum0)) | (second_beat_reg & (sequence1 | checksum1));

      assign byte_used[lane] = (in_count > lane) & ~masked;
    end
  endgenerate

  // FIRST COMPRESSOR TREE
  wire [16*FIRST_NODES-1:0] first_node;

  genvar word;
  generate
    for (word = 0; word < 32; word = word + 1) begin : words
      wire [7:0] high = in_data[16*word +: 8] & {8{byte_used[2*word]}};
      wire [7:0] low = in_data[16*word+8 +: 8] & {8{byte_used[2*word+1]}};
      assign first_node[16*word +: 16] = {high, low};
    end
  endgenerate

  genvar level;
  genvar group;
  generate
    for (level = 0; level < FIRST_LEVELS; level = level + 1) begin : first_level
      localparam COUNT = level_count(FIRST_INPUTS, level);
      localparam SOURCE = level_offset(FIRST_INPUTS, level);
      localparam TARGET = level_offset(FIRST_INPUTS, level + 1);
      for (group = 0; group < COUNT / 3; group = group + 1) begin : adder
        wire [15:0] a = first_node[16*(SOURCE+3*group) +: 16];
        wire [15:0] b = first_node[16*(SOURCE+3*group+1) +: 16];
        wire [15:0] c = first_node[16*(SOURCE+3*group+2) +: 16];
        wire [15:0] carry = (a & b) | (a & c) | (b & c);
        assign first_node[16*(TARGET+2*group) +: 16] = a ^ b ^ c;
        assign first_node[16*(TARGET+2*group+1) +: 16] = {carry[14:0], carry[15]};
      end
      for (group = 0; group < COUNT % 3; group = group + 1) begin : pass
        assign first_node[16*(TARGET+2*(COUNT/3)+group) +: 16] = first_node[16*(SOURCE+3*(COUNT/3)+group) +: 16];
      end
    end
  endgenerate

  wire [16*FIRST_OUTPUTS-1:0] first_sum = first_node[16*FIRST_NODES-1 -: 16*FIRST_OUTPUTS];

  // PSEUDO-HEADER
  // Protocol 6 and the new TCP length; the addresses are summed in place.
  wire [15:0] step_extended = {{5{in_step[10]}}, in_step};
  wire [15:0] header_bytes = {10'd0, in_ihl, 2'd0};
  wire [15:0] pseudo_word = segment_length + step_extended + 16'd6 - header_bytes;

  // STAGE 1
  reg [511:0]                 stage1_data_reg;
  reg [6:0]                   stage1_count_reg;
  reg                         stage1_first_reg;
  reg                         stage1_last_reg;
  reg [9:0]                   stage1_flow_reg;
  reg                         stage1_passthrough_reg;
  reg                         stage1_unpaired_reg;
  reg                         stage1_rejected_reg;
  reg                         stage1_rewritable_reg;
  reg [31:0]                  stage1_seq_reg;
  reg [10:0]                  stage1_step_reg;
  reg [16*FIRST_OUTPUTS-1:0]  stage1_sum_reg;
  reg [15:0]                  stage1_pseudo_reg;

  wire stage1_clock;

  tpr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_free & in_accept),
    .test_enable (test_enable),
    .gated_clock (stage1_clock)
  );

  always @(posedge stage1_clock) begin
    stage1_data_reg <= in_data;
    stage1_count_reg <= in_count;
    stage1_first_reg <= in_first;
    stage1_last_reg <= in_last;
    stage1_flow_reg <= in_flow;
    stage1_passthrough_reg <= in_passthrough;
    stage1_unpaired_reg <= in_unpaired;
    stage1_rejected_reg <= in_rejected;
    stage1_rewritable_reg <= in_rewritable;
    stage1_seq_reg <= in_seq;
    stage1_step_reg <= in_step;
    stage1_sum_reg <= first_sum;
    stage1_pseudo_reg <= in_last ? pseudo_word : 16'd0;
  end

  // SECOND COMPRESSOR TREE AND ACCUMULATOR
  reg [15:0] sum_reg;

  wire [15:0] carried_sum = stage1_first_reg ? 16'd0 : sum_reg;
  wire [16*SECOND_NODES-1:0] second_node;

  assign second_node[16*SECOND_INPUTS-1:0] = {carried_sum, stage1_pseudo_reg, stage1_sum_reg};

  generate
    for (level = 0; level < SECOND_LEVELS; level = level + 1) begin : second_level
      localparam COUNT = level_count(SECOND_INPUTS, level);
      localparam SOURCE = level_offset(SECOND_INPUTS, level);
      localparam TARGET = level_offset(SECOND_INPUTS, level + 1);
      for (group = 0; group < COUNT / 3; group = group + 1) begin : adder
        wire [15:0] a = second_node[16*(SOURCE+3*group) +: 16];
        wire [15:0] b = second_node[16*(SOURCE+3*group+1) +: 16];
        wire [15:0] c = second_node[16*(SOURCE+3*group+2) +: 16];
        wire [15:0] carry = (a & b) | (a & c) | (b & c);
        assign second_node[16*(TARGET+2*group) +: 16] = a ^ b ^ c;
        assign second_node[16*(TARGET+2*group+1) +: 16] = {carry[14:0], carry[15]};
      end
      for (group = 0; group < COUNT % 3; group = group + 1) begin : pass
        assign second_node[16*(TARGET+2*(COUNT/3)+group) +: 16] = second_node[16*(SOURCE+3*(COUNT/3)+group) +: 16];
      end
    end
  endgenerate

  // End-around carry: 2^16 is 1 in one's complement arithmetic. Both carry-in cases are summed in parallel so that
  // the carry out only selects.
  wire [15:0] final_a = second_node[16*SECOND_NODES-1 -: 16];
  wire [15:0] final_b = second_node[16*SECOND_NODES-17 -: 16];
  wire [16:0] final_plain = {1'b0, final_a} + {1'b0, final_b};
  wire [15:0] final_plus_one = final_a + final_b + 16'd1;
  wire [15:0] beat_total = final_plain[16] ? final_plus_one : final_plain[15:0];

  // STAGE 2
  reg [511:0] stage2_data_reg;
  reg [6:0]   stage2_count_reg;
  reg         stage2_first_reg;
  reg         stage2_last_reg;
  reg [9:0]   stage2_flow_reg;
  reg         stage2_passthrough_reg;
  reg         stage2_unpaired_reg;
  reg         stage2_rejected_reg;
  reg         stage2_rewritable_reg;
  reg [31:0]  stage2_seq_reg;
  reg [10:0]  stage2_step_reg;

  wire stage2_clock;

  tpr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_advance),
    .test_enable (test_enable),
    .gated_clock (stage2_clock)
  );

  always @(posedge stage2_clock) begin
    stage2_data_reg <= stage1_data_reg;
    stage2_count_reg <= stage1_count_reg;
    stage2_first_reg <= stage1_first_reg;
    stage2_last_reg <= stage1_last_reg;
    stage2_flow_reg <= stage1_flow_reg;
    stage2_passthrough_reg <= stage1_passthrough_reg;
    stage2_unpaired_reg <= stage1_unpaired_reg;
    stage2_rejected_reg <= stage1_rejected_reg;
    stage2_rewritable_reg <= stage1_rewritable_reg;
    stage2_seq_reg <= stage1_seq_reg;
    stage2_step_reg <= stage1_step_reg;
    sum_reg <= beat_total;
  end

  assign out_valid = stage2_valid_reg;
  assign out_data = stage2_data_reg;
  assign out_count = stage2_count_reg;
  assign out_first = stage2_first_reg;
  assign out_last = stage2_last_reg;
  assign out_flow = stage2_flow_reg;
  assign out_passthrough = stage2_passthrough_reg;
  assign out_unpaired = stage2_unpaired_reg;
  assign out_rejected = stage2_rejected_reg;
  assign out_rewritable = stage2_rewritable_reg;
  assign out_seq = stage2_seq_reg;
  assign out_step = stage2_step_reg;
  assign out_sum = sum_reg;

endmodule
