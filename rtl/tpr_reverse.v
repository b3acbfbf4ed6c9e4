// Acknowledgment renumbering and checksum patch on the reverse header stream.
module tpr_reverse (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        test_enable,
    input  wire        hold_next,          // hold the input from the next edge

    // REVERSE STREAM IN
    input  wire        rev_in_valid,
    output wire        rev_in_ready,
    input  wire [95:0] rev_in_header,
    input  wire [9:0]  rev_in_flow,

    // REVERSE STREAM OUT
    output wire        rev_out_valid,
    input  wire        rev_out_ready,
    output reg  [95:0] rev_out_header,
    output reg  [9:0]  rev_out_flow,
    output reg  [1:0]  rev_out_flags,

    // TRACKER READ PORT
    output wire        reverse_request,
    output wire [9:0]  reverse_flow,
    output wire [7:0]  reverse_bank,       // one-hot reverse_flow[2:0]
    input  wire        reverse_grant,
    input  wire        reverse_record_valid,
    input  wire [63:0] reverse_record,

    // COUNTER EVENTS
    output reg         event_rev_header,
    output reg         event_rev_inexact
);

    // INPUT STAGE AND SKID REGISTER
    // rev_in_ready comes from a flop. A header taken while the input stage waits for its grant goes to the skid
    // register, and ready falls until the skid has moved on.
    reg        input_valid;
    reg [95:0] input_header;
    reg  [9:0] input_flow;
    reg  [7:0] input_bank;

    reg        skid_valid;
    reg [95:0] skid_header;
    reg  [9:0] skid_flow;

    reg        ready;

    assign reverse_flow = input_flow;
    assign reverse_bank = input_bank;
    assign rev_in_ready = ready;

    wire take = rev_in_valid & ready;
    wire input_free = ~input_valid | reverse_grant;
    wire input_load = input_free & (skid_valid | take);
    wire skid_load = take & ~input_free;
    wire skid_valid_next = (skid_valid | take) & ~input_free;

    always @(posedge clk) begin
        if (core_reset) begin
            input_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (input_free) begin
                input_valid <= skid_valid | take;
            end
            skid_valid <= skid_valid_next;
        end
        ready <= ~hold_next & ~skid_valid_next;
    end

    wire input_clock;
    wire skid_clock;

    tpr_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (input_load),
        .test_enable (test_enable),
        .gated_clock (input_clock)
    );

    tpr_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_enable),
        .gated_clock (skid_clock)
    );

    // The skid register holds a header only while ready is low, so a header waiting there goes first.
    wire [95:0] next_header = skid_valid ? skid_header : rev_in_header;
    wire  [9:0] next_flow = skid_valid ? skid_flow : rev_in_flow;

    always @(posedge input_clock) begin
        input_header <= next_header;
        input_flow <= next_flow;
        input_bank <= 8'd1 << next_flow[2:0];
    end

    always @(posedge skid_clock) begin
        skid_header <= rev_in_header;
        skid_flow <= rev_in_flow;
    end

    // BANK READ AND RECORD STAGES
    reg        read_valid;
    reg [95:0] read_header;
    reg  [9:0] read_flow;
    reg [95:0] record_header;
    reg  [9:0] record_flow;

    always @(posedge clk) begin
        if (core_reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= reverse_grant;
        end
        read_header <= input_header;
        read_flow <= input_flow;
        record_header <= read_header;
        record_flow <= read_flow;
    end

    // ADJUST
    wire [31:0] ack = record_header[95:64];
    wire        ack_flag = record_header[52];
    wire [1:0]  state = reverse_record[63:62];
    wire [31:0] last_step = {{21{reverse_record[61]}}, reverse_record[61:51]};
    wire [31:0] delta = {{13{reverse_record[50]}}, reverse_record[50:32]};
    wire [31:0] point = reverse_record[31:0];

    wire        tracked = state[0];
    wire [31:0] ack_distance = ack - point - delta;
    wire        below = ack_distance[31];
    wire [31:0] exact_ack = ack - delta;
    wire [31:0] inexact_ack = ack - delta + last_step;
    wire        adjust = ack_flag & tracked;

    // Below P + D the larger of D and D - S is taken, which differs from D only for a negative step.
    wire [31:0] adjusted_ack = (below & last_step[31]) ? inexact_ack : exact_ack;

    wire [17:0] old_ack_sum = {2'b00, ~record_header[31:16]} + {2'b00, ~ack[31:16]} + {2'b00, ~ack[15:0]};

    reg        patch_valid;
    reg [95:0] patch_header;
    reg  [9:0] patch_flow;
    reg  [1:0] patch_flags;
    reg        patch_adjust;
    reg [17:0] patch_sum;                // ~checksum + ~old ack, not folded

    always @(posedge clk) begin
        if (core_reset) begin
            patch_valid <= 1'b0;
        end else begin
            patch_valid <= reverse_record_valid;
        end
        patch_header <= record_header;
        if (adjust) begin
            patch_header[95:64] <= adjusted_ack;
        end
        patch_flow <= record_flow;
        patch_flags <= {ack_flag & ~tracked, adjust & below};
        patch_adjust <= adjust;
        patch_sum <= old_ack_sum;
    end

    // CHECKSUM PATCH
    wire [18:0] new_ack_sum = {1'b0, patch_sum} + {3'b000, patch_header[95:80]} + {3'b000, patch_header[79:64]};
    wire [16:0] first_fold = {1'b0, new_ack_sum[15:0]} + {14'd0, new_ack_sum[18:16]};
    wire [15:0] second_fold = first_fold[15:0] + {15'd0, first_fold[16]};

    reg [95:0] patched_header;

    always @(*) begin
        patched_header = patch_header;
        if (patch_adjust) begin
            patched_header[31:16] = ~second_fold;
        end
    end

    // OUTPUT QUEUE
    // A read is requested only while the output register and its four spare entries can take every header in
    // flight, so the stages behind the bank read never stall and rev_in_ready does not depend on rev_out_ready.
    wire [4*108-1:0] spare;
    reg   [1:0] spare_read;
    reg   [1:0] spare_write;
    reg   [2:0] spare_count;

    reg        output_valid;

    // The output register clears one edge into a core reset, so its valid is gated to be low for all of it.
    assign rev_out_valid = output_valid & ~core_reset;

    wire       out_leave = output_valid & rev_out_ready;
    wire       out_free = ~output_valid | out_leave;
    wire       spare_empty = spare_count == 3'd0;
    wire       spare_push = patch_valid & ~(out_free & spare_empty);
    wire       spare_pop = out_free & ~spare_empty;

    // Headers in the read, record, adjust and output stages and the queue. A header joins with its grant and
    // leaves from the output register, and the room flag is registered so that rev_in_ready waits on no count.
    reg  [2:0] in_flight;
    reg        room;
    wire [2:0] in_flight_next = in_flight + {2'b00, reverse_grant} - {2'b00, out_leave};

    always @(posedge clk) begin
        if (core_reset) begin
            in_flight <= 3'd0;
            room <= 1'b1;
        end else begin
            in_flight <= in_flight_next;
            room <= (in_flight_next <= 3'd4);
        end
    end

    assign reverse_request = input_valid & room;

    always @(posedge clk) begin
        if (core_reset) begin
            output_valid <= 1'b0;
            spare_read <= 2'd0;
            spare_write <= 2'd0;
            spare_count <= 3'd0;
        end else begin
            if (out_free) begin
                output_valid <= patch_valid | ~spare_empty;
            end
            if (spare_push) begin
                spare_write <= spare_write + 2'd1;
            end
            if (spare_pop) begin
                spare_read <= spare_read + 2'd1;
            end
            spare_count <= spare_count + {2'b00, spare_push} - {2'b00, spare_pop};
        end

    end

    genvar place;
    generate
        for (place = 0; place < 4; place = place + 1) begin : spare_places
            wire        spare_clock;
            reg [107:0] spare_entry;

            tpr_clock_gate u_spare_gate (
                .clk         (clk),
                .enable      (spare_push & (spare_write == place)),
                .test_enable (test_enable),
                .gated_clock (spare_clock)
            );

            always @(posedge spare_clock) begin
                spare_entry <= {patch_flags, patch_flow, patched_header};
            end

            assign spare[108*place +: 108] = spare_entry;
        end
    endgenerate

    wire output_load = spare_pop | (out_free & patch_valid);
    wire output_clock;

    tpr_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (test_enable),
        .gated_clock (output_clock)
    );

    // A waiting spare entry always leaves first, so the data select follows the spare count alone and
    // rev_out_ready reaches only the valid and enable logic.
    always @(posedge output_clock) begin
        if (~spare_empty) begin
            {rev_out_flags, rev_out_flow, rev_out_header} <= spare[108*spare_read +: 108];
        end else begin
            {rev_out_flags, rev_out_flow, rev_out_header} <= {patch_flags, patch_flow, patched_header};
        end
    end

    // COUNTER EVENTS
    always @(posedge clk) begin
        if (core_reset) begin
            event_rev_header <= 1'b0;
            event_rev_inexact <= 1'b0;
        end else begin
            event_rev_header <= out_leave;
            event_rev_inexact <= out_leave & rev_out_flags[0];
        end
    end

endmodule
