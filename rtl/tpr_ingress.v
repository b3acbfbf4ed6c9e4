// Forward ingress: register slice, segment framing, pairing by tag and header parse.
module tpr_ingress (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         hold_next,              // hold the input from the next edge
    input  wire         test_enable,

    // FORWARD INPUT
    input  wire [511:0] fwd_in_tdata,
    input  wire [63:0]  fwd_in_tkeep,
    input  wire         fwd_in_tlast,
    input  wire [18:0]  fwd_in_tuser,
    input  wire         fwd_in_tvalid,
    output wire         fwd_in_tready,

    // GROUP HEAD FROM THE DESCRIPTOR QUEUE
    input  wire         group_valid,
    input  wire [7:0]   group_tag,
    output wire         group_pop,

    // GROUP DECISIONS TO THE MERGE
    output wire         fate_valid,
    output wire         fate_drop,
    input  wire         fate_pop,

    // BEATS TO THE MERGE
    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [511:0] beat_data,
    output wire [6:0]   beat_count,             // bytes in the beat, 1 to 64
    output wire         beat_first,
    output wire         beat_last,
    output wire [9:0]   beat_flow,
    output wire [15:0]  beat_offset,            // payload offset just past the beat, signed
    output wire         beat_paired,
    output wire         beat_rewritable,
    output wire [13:0]  beat_payload_length,
    output wire [31:0]  beat_seq,
    output wire         beat_syn,
    output wire [3:0]   beat_ihl,

    // EVENTS
    output wire         event_segment_in,
    output wire         event_group_dropped
);

    // INPUT REGISTER
    reg         input_valid;
    reg [511:0] input_data;
    reg [63:0]  input_keep;
    reg         input_first;
    reg         input_last;
    reg [9:0]   input_flow;
    reg [7:0]   input_tag;

    reg         expect_start;
    reg         dropping;                   // after a core reset, until a start of segment

    wire        input_moves;
    wire        accept = fwd_in_tvalid & fwd_in_tready;
    wire        start_flag = fwd_in_tuser[18];
    wire        keep_beat = ~dropping | start_flag;
    wire        take = accept & keep_beat;

    reg         hold_input;

    always @(posedge clk) begin
        hold_input <= hold_next;
    end

    assign fwd_in_tready = ~hold_input & (~input_valid | input_moves);
    assign event_segment_in = take & fwd_in_tlast;

    always @(posedge clk) begin
        if (core_reset) begin
            input_valid <= 1'b0;
            expect_start <= 1'b1;
            dropping <= 1'b1;
        end else begin
            if (take) begin
                input_valid <= 1'b1;
            end else if (input_moves) begin
                input_valid <= 1'b0;
            end
            if (take) begin
                expect_start <= fwd_in_tlast;
            end
            if (accept & start_flag) begin
                dropping <= 1'b0;
            end
        end
    end

    wire input_clock;

    tpr_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_enable),
        .gated_clock (input_clock)
    );

    always @(posedge input_clock) begin
        input_data <= fwd_in_tdata;
        input_keep <= fwd_in_tkeep;
        input_first <= expect_start | dropping;
        input_last <= fwd_in_tlast;
        input_flow <= fwd_in_tuser[9:0];
        input_tag <= fwd_in_tuser[17:10];
    end

    // BYTE COUNT
    // Ones in tkeep are contiguous from byte 0, so the first zero gives the count.
    reg [6:0] keep_count;

    always @* begin : first_zero
        integer b;

        keep_count = 7'd64;
        for (b = 63; b >= 0; b = b - 1) begin
            if (~input_keep[b]) begin
                keep_count = b[6:0];
            end
        end
    end

    wire [6:0] input_count = input_last ? keep_count : 7'd64;

    // PARSE STAGE REGISTER
    reg         parse_valid;
    reg [511:0] parse_data;
    reg [6:0]   parse_count;
    reg         parse_first;
    reg         parse_last;
    reg [9:0]   parse_flow;
    reg [7:0]   parse_tag;
    reg         pair_done;
    reg         pair_match;

    wire        parse_moves;

    assign input_moves = input_valid & (~parse_valid | parse_moves);

    // PAIRING
    // The first beat waits here for a group head. An older group is dropped per cycle, a
    // newer one stays at the head and the segment passes unpaired.
    reg  [4:0] fate_count;
    wire       fate_room = (fate_count != 5'd16);
    wire [7:0] tag_difference = group_tag - parse_tag;
    wire       pair_try = parse_valid & parse_first & ~pair_done & group_valid;
    wire       drop_now = pair_try & tag_difference[7] & fate_room;
    wire       match_now = pair_try & (tag_difference == 8'd0) & fate_room;
    wire       newer_now = pair_try & ~tag_difference[7] & (tag_difference != 8'd0);
    wire       pair_ok = ~parse_first | pair_done | match_now | newer_now;
    wire       paired = pair_done ? pair_match : match_now;

    assign group_pop = drop_now | match_now;
    assign event_group_dropped = drop_now;

    // HEADER LOOKAHEAD
    // The first beat leaves only with the second beat behind it, since the TCP header
    // can reach into byte 73.
    reg        held_one;                    // at least one beat in the queue
    reg        held_two;                    // both entries full
    wire       queue_room = ~held_two;
    wire       lookahead_ok = ~parse_first | parse_last | input_valid;

    assign parse_moves = parse_valid & queue_room & lookahead_ok & pair_ok;

    always @(posedge clk) begin
        if (core_reset) begin
            parse_valid <= 1'b0;
        end else if (input_moves) begin
            parse_valid <= 1'b1;
        end else if (parse_moves) begin
            parse_valid <= 1'b0;
        end
    end

    wire parse_clock;

    tpr_clock_gate u_parse_gate (
        .clk         (clk),
        .enable      (input_moves),
        .test_enable (test_enable),
        .gated_clock (parse_clock)
    );

    always @(posedge parse_clock) begin
        parse_data <= input_data;
        parse_count <= input_count;
        parse_first <= input_first;
        parse_last <= input_last;
        parse_flow <= input_flow;
        parse_tag <= input_tag;
    end

    always @(posedge clk) begin
        if (input_moves) begin
            pair_done <= 1'b0;
        end else if (match_now | newer_now) begin
            pair_done <= 1'b1;
            pair_match <= match_now;
        end
    end

    // IPV4 FIELDS, DECODED ON THE WAY INTO THE PARSE STAGE
    wire [3:0]  input_ihl = input_data[3:0];
    wire [15:0] input_total = {input_data[23:16], input_data[31:24]};
    wire        input_ip_ok = (input_data[7:4] == 4'd4) & (input_ihl >= 4'd5) & (input_data[79:72] == 8'd6)
                            & ~input_data[53] & ({input_data[52:48], input_data[63:56]} == 13'd0)
                            & (input_total <= 16'd9216);
    reg  [15:5] input_tcp_select;           // one-hot IHL from 5 to 15; IHL below 5 selects 5

    always @* begin : ihl_decode
        integer h;

        for (h = 5; h < 16; h = h + 1) begin
            input_tcp_select[h] = (input_ihl == h[3:0]) | ((h == 5) & (input_ihl < 4'd5));
        end
    end

    reg [3:0]  ihl;
    reg [16:0] after_ip;                    // total length less the IP header, signed
    reg        ip_ok;
    reg        long_header;                 // the TCP header reaches past the first beat
    reg [15:5] tcp_select;

    always @(posedge parse_clock) begin
        ihl <= input_ihl;
        after_ip <= {1'b0, input_total} - {11'd0, input_ihl, 2'b00};
        ip_ok <= input_ip_ok;
        long_header <= (input_ihl >= 4'd13);
        tcp_select <= input_tcp_select;
    end

    // TCP FIELDS
    wire [1023:0] window = {input_data, parse_data};
    reg  [31:0]   tcp_seq;
    reg  [3:0]    tcp_doff;
    reg           tcp_syn;

    always @* begin : tcp_fields
        integer h;

        tcp_seq = 32'd0;
        tcp_doff = 4'd0;
        tcp_syn = 1'b0;
        for (h = 5; h < 16; h = h + 1) begin
            tcp_seq = tcp_seq | ({32{tcp_select[h]}} & {window[8*(4*h + 4) +: 8], window[8*(4*h + 5) +: 8],
                                                       window[8*(4*h + 6) +: 8], window[8*(4*h + 7) +: 8]});
            tcp_doff = tcp_doff | ({4{tcp_select[h]}} & window[8*(4*h + 12) + 4 +: 4]);
            tcp_syn = tcp_syn | (tcp_select[h] & window[8*(4*h + 13) + 1]);
        end
    end

    wire [6:0]  payload_start = {1'b0, ihl, 2'b00} + {1'b0, tcp_doff, 2'b00};
    wire [16:0] payload_length = after_ip - {11'd0, tcp_doff, 2'b00};
    wire        rewritable = ip_ok & (tcp_doff >= 4'd5) & ~payload_length[16]
                           & ~(parse_last & long_header);
    wire [15:0] first_offset = 16'd64 - {9'd0, payload_start};

    // SEGMENT FIELDS FOR THE LATER BEATS
    reg         segment_paired;
    reg         segment_rewritable;
    reg [13:0]  segment_payload_length;
    reg [31:0]  segment_seq;
    reg         segment_syn;
    reg [3:0]   segment_ihl;
    reg [15:0]  segment_offset;

    // The offset stops growing past the largest site offset, which keeps it positive on
    // long pass-through segments.
    wire [15:0] next_offset = (~segment_offset[15] & segment_offset[14]) ? segment_offset : segment_offset + 16'd64;

    wire segment_clock;

    tpr_clock_gate u_segment_gate (
        .clk         (clk),
        .enable      (parse_moves & parse_first),
        .test_enable (test_enable),
        .gated_clock (segment_clock)
    );

    always @(posedge segment_clock) begin
        segment_paired <= paired;
        segment_rewritable <= rewritable;
        segment_payload_length <= payload_length[13:0];
        segment_seq <= tcp_seq;
        segment_syn <= tcp_syn;
        segment_ihl <= ihl;
    end

    always @(posedge clk) begin
        if (parse_moves) begin
            segment_offset <= parse_first ? first_offset : next_offset;
        end
    end

    // BEAT QUEUE, TWO ENTRIES
    // The merge decides late in the cycle whether it takes a beat, so its ready only moves
    // the read pointer; the full flag seen by this stage is a register.
    localparam ENTRY_BITS = 600;

    wire [ENTRY_BITS-1:0] entry_in = parse_first
        ? {parse_data, parse_count, parse_first, parse_last, parse_flow, first_offset, paired,
           rewritable, payload_length[13:0], tcp_seq, tcp_syn, ihl}
        : {parse_data, parse_count, parse_first, parse_last, parse_flow, next_offset, segment_paired,
           segment_rewritable, segment_payload_length, segment_seq, segment_syn, segment_ihl};

    reg [ENTRY_BITS-1:0] entry0;
    reg [ENTRY_BITS-1:0] entry1;
    reg                  write_select;
    reg                  read_select;
    reg  [3:0]           field_select;      // copies of read_select for the segment fields

    always @(posedge clk) begin
        if (core_reset) begin
            held_one <= 1'b0;
            held_two <= 1'b0;
            write_select <= 1'b0;
            read_select <= 1'b0;
        end else begin
            held_one <= beat_ready ? (held_two | (held_one & parse_moves)) : (held_one | parse_moves);
            held_two <= beat_ready ? (held_two & parse_moves) : (held_two | (held_one & parse_moves));
            if (parse_moves) begin
                write_select <= ~write_select;
            end
            if (beat_ready) begin
                read_select <= ~read_select;
            end
        end
    end

    wire entry0_clock;
    wire entry1_clock;

    tpr_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (parse_moves & ~write_select),
        .test_enable (test_enable),
        .gated_clock (entry0_clock)
    );

    tpr_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (parse_moves & write_select),
        .test_enable (test_enable),
        .gated_clock (entry1_clock)
    );

    always @(posedge entry0_clock) begin
        entry0 <= entry_in;
    end

    always @(posedge entry1_clock) begin
        entry1 <= entry_in;
    end

    // The merge decodes the segment fields at the start of its longest path, so they take their own copies of
    // the read select rather than a buffer tree shared with the 512 data bits. Each copy drives at most 37
    // selects: the count, flags and flow (bits 87 to 69), the offset (68 to 53), the payload length with its
    // two flags (52 to 37), and the sequence number, SYN and IHL (36 to 0), which the merge only registers.
    (* keep *) always @(posedge clk) begin
        if (core_reset) begin
            field_select <= 4'd0;
        end else if (beat_ready) begin
            field_select <= ~field_select;
        end
    end

    localparam FIELD_BITS = ENTRY_BITS - 512;

    wire [FIELD_BITS-1:0] field_out = {field_select[3] ? entry1[FIELD_BITS-1:69] : entry0[FIELD_BITS-1:69],
                                       field_select[2] ? entry1[68:53] : entry0[68:53],
                                       field_select[1] ? entry1[52:37] : entry0[52:37],
                                       field_select[0] ? entry1[36:0] : entry0[36:0]};

    wire [ENTRY_BITS-1:0] entry_out = {read_select ? entry1[ENTRY_BITS-1:FIELD_BITS] : entry0[ENTRY_BITS-1:FIELD_BITS],
                                       field_out};

    assign beat_valid = held_one;
    assign {beat_data, beat_count, beat_first, beat_last, beat_flow, beat_offset, beat_paired,
            beat_rewritable, beat_payload_length, beat_seq, beat_syn, beat_ihl} = entry_out;

    // GROUP DECISIONS, IN QUEUE ORDER
    reg [15:0] fate_bits;
    reg [3:0]  fate_write;
    reg [3:0]  fate_read;

    wire [4:0] fate_after_push = fate_count + {4'd0, group_pop};
    wire [4:0] fate_after_pop = fate_after_push - 5'd1;

    assign fate_valid = (fate_count != 5'd0);
    assign fate_drop = fate_bits[fate_read];

    always @(posedge clk) begin
        if (core_reset) begin
            fate_count <= 5'd0;
            fate_write <= 4'd0;
            fate_read <= 4'd0;
        end else begin
            fate_count <= fate_pop ? fate_after_pop : fate_after_push;
            if (group_pop) begin
                fate_write <= fate_write + 4'd1;
            end
            if (fate_pop) begin
                fate_read <= fate_read + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (group_pop) begin
            fate_bits[fate_write] <= drop_now;
        end
    end

endmodule
