// Flow records, the one-cycle read, adjust and write loop, and the reset sweep.
module tpr_tracker (
    input  wire        clk,
    input  wire        core_reset,
    output wire        sweep_busy,

    // FORWARD LOOKUP
    input  wire        lookup_valid,
    output wire        lookup_ready,
    input  wire [9:0]  lookup_flow,
    input  wire [31:0] lookup_seq,
    input  wire        lookup_syn,
    input  wire [10:0] lookup_step,
    input  wire        lookup_several,     // more than one site applied
    input  wire [31:0] lookup_point,
    input  wire        lookup_rejected,

    // RESULT
    output reg         result_valid,
    output reg  [31:0] result_offset,
    output reg         result_lost,
    output reg         result_stale,

    // REVERSE READ PORT
    input  wire        reverse_request,
    input  wire [9:0]  reverse_flow,
    output wire        reverse_grant,
    output reg         reverse_record_valid,
    output reg  [63:0] reverse_record
);

    localparam [1:0] STATE_TRACKING = 2'd1;
    localparam [1:0] STATE_LOST     = 2'd2;
    localparam [1:0] STATE_STEPPED  = 2'd3;

    integer i;

    // SWEEP
    reg        sweep_active;
    reg  [6:0] sweep_row;

    always @(posedge clk) begin
        if (core_reset) begin
            sweep_active <= 1'b1;
            sweep_row <= 7'd0;
        end else if (sweep_active) begin
            sweep_row <= sweep_row + 7'd1;
            if (sweep_row == 7'd127) begin
                sweep_active <= 1'b0;
            end
        end
    end

    assign sweep_busy = core_reset | sweep_active;

    // INPUT STAGE
    // Forward lookups never wait for a read port, so one register stage is enough and the queue never fills.
    assign lookup_ready = ~sweep_busy;

    reg        input_valid;
    reg  [9:0] input_flow;
    reg [31:0] input_seq;
    reg        input_syn;
    reg [10:0] input_step;
    reg        input_several;
    reg [31:0] input_point;
    reg        input_rejected;
    reg        input_repeat;             // same flow as the lookup ahead of it
    reg  [7:0] input_read_bank;          // one-hot bank read at the next edge

    reg        recent_valid;
    reg  [9:0] recent_flow;              // flow of the newest lookup past the input stage

    wire       lookup_fire = lookup_valid & lookup_ready;
    wire [9:0] issued_flow = input_valid ? input_flow : recent_flow;
    wire       issued_valid = input_valid | recent_valid;
    wire       lookup_repeat = issued_valid & (lookup_flow == issued_flow);

    always @(posedge clk) begin
        if (core_reset) begin
            input_valid <= 1'b0;
            input_read_bank <= 8'd0;
            recent_valid <= 1'b0;
        end else begin
            input_valid <= lookup_fire;
            for (i = 0; i < 8; i = i + 1) begin
                input_read_bank[i] <= lookup_fire & ~lookup_repeat & (lookup_flow[2:0] == i[2:0]);
            end
            recent_valid <= issued_valid;
        end
        recent_flow <= issued_flow;
        input_repeat <= lookup_repeat;
        if (lookup_fire) begin
            input_flow <= lookup_flow;
            input_seq <= lookup_seq;
            input_syn <= lookup_syn;
            input_step <= lookup_step;
            input_several <= lookup_several;
            input_point <= lookup_point;
            input_rejected <= lookup_rejected;
        end
    end

    // LOOP STAGE REGISTERS
    reg        loop_valid;
    reg  [9:0] loop_flow;
    reg [31:0] loop_seq;
    reg        loop_syn;
    reg        loop_rejected;
    reg        loop_step_nonzero;
    reg        loop_several;
    reg        loop_makes_step;          // T not 0, or several sites
    reg [10:0] loop_step;
    reg [31:0] loop_point;
    reg        loop_forward;             // take the record written at this cycle's start
    reg  [7:0] loop_bank_select;         // one-hot bank read data to use

    always @(posedge clk) begin
        if (core_reset) begin
            loop_valid <= 1'b0;
            loop_bank_select <= 8'd0;
            loop_forward <= 1'b0;
        end else begin
            loop_valid <= input_valid;
            loop_bank_select <= input_read_bank;
            loop_forward <= input_valid & input_repeat;
        end
        loop_flow <= input_flow;
        loop_seq <= input_seq;
        loop_syn <= input_syn;
        loop_rejected <= input_rejected;
        loop_step_nonzero <= |input_step;
        loop_several <= input_several;
        loop_makes_step <= (|input_step) | input_several;
        loop_step <= input_step;
        loop_point <= input_point;
    end

    wire [18:0] loop_step_wide = {{8{loop_step[10]}}, loop_step};

    // BANKS
    reg  [63:0] forward_record;          // newest record of the last completed lookup
    wire [63:0] next_record;
    wire        record_changed;

    wire [511:0] bank_read_data;
    wire [63:0]  write_data = sweep_active ? 64'd0 : next_record;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            localparam [2:0] INDEX = b;
            wire forward_read = input_read_bank[b];
            wire reverse_read = reverse_grant & (reverse_flow[2:0] == INDEX);

            tpr_sram_flow u_bank (
                .clk           (clk),
                .read_enable   (forward_read | reverse_read),
                .read_address  (forward_read ? input_flow[9:3] : reverse_flow[9:3]),
                .read_data     (bank_read_data[64*b+63:64*b]),
                .write_enable  (sweep_active | (loop_valid & record_changed & (loop_flow[2:0] == INDEX))),
                .write_address (sweep_active ? sweep_row : loop_flow[9:3]),
                .write_data    (write_data)
            );
        end
    endgenerate

    // READ ARBITRATION
    // A forward lookup that repeats the previous flow reads no bank, so the reverse path may use that port.
    assign reverse_grant = reverse_request & ~input_read_bank[reverse_flow[2:0]];

    // FORWARDING MUX
    reg [63:0] record;

    always @(*) begin
        record = forward_record & {64{loop_forward}};
        for (i = 0; i < 8; i = i + 1) begin
            record = record | (bank_read_data[64*i +: 64] & {64{loop_bank_select[i]}});
        end
    end

    wire [1:0]  state = record[63:62];
    wire [10:0] last_step = record[61:51];
    wire [18:0] delta = record[50:32];
    wire [31:0] point = record[31:0];

    // SEQUENCE COMPARE
    // The sign and bit 30 of s - P are built from a balanced compare tree on the low 30 bits, since this
    // compare sets the length of the read, adjust and write loop.
    reg [31:0] greater;
    reg [31:0] equal;
    integer    span;

    always @(*) begin
        greater = 32'd0;
        equal = {32{1'b1}};
        for (i = 0; i < 30; i = i + 1) begin
            greater[i] = loop_seq[i] & ~point[i];
            equal[i] = ~(loop_seq[i] ^ point[i]);
        end
        for (span = 1; span < 32; span = span * 2) begin
            for (i = 0; i + span < 32; i = i + 2 * span) begin
                greater[i] = greater[i + span] | (equal[i + span] & greater[i]);
                equal[i] = equal[i + span] & equal[i];
            end
        end
    end

    wire low_at_least = greater[0] | equal[0];
    wire low_equal = equal[0];
    wire same_30 = ~(loop_seq[30] ^ point[30]);
    wire same_31 = ~(loop_seq[31] ^ point[31]);
    wire carry_31 = (loop_seq[30] & ~point[30]) | (same_30 & low_at_least);
    wire distance_30 = same_30 ^ low_at_least;
    wire distance_31 = same_31 ^ carry_31;

    wire ahead = ~distance_31;
    wire far_ahead = ~distance_31 & distance_30;
    wire far_behind = distance_31 & (~distance_30 | low_equal);

    // DELTA UPDATE
    // Overflow is taken from the low 11 bits and the top 8 bits of D alone, because the step moves the top
    // bits by at most one.
    wire [19:0] delta_sum = {delta[18], delta} + {loop_step_wide[18], loop_step_wide};
    wire [12:0] low_sum = {2'b00, delta[10:0]} + {{2{loop_step[10]}}, loop_step};
    wire        low_carry = ~low_sum[12] & low_sum[11];
    wire        low_borrow = low_sum[12];
    wire        delta_overflow = (delta[18:11] == 8'h7f & low_carry) | (delta[18:11] == 8'h80 & low_borrow);

    // RECORD UPDATE
    wire tracked = state[0];
    wire last_step_nonzero = |last_step;
    wire open_flow = ~loop_syn & tracked;
    wire take_lost = open_flow & (loop_rejected | (loop_step_nonzero & ahead & delta_overflow));
    wire take_step = open_flow & ~loop_rejected & loop_makes_step & ahead & ~delta_overflow;
    wire take_move = open_flow & ~loop_rejected & ~loop_makes_step & far_ahead;

    reg [1:0]  next_state;
    reg [10:0] next_last_step;
    reg [18:0] next_delta;
    reg [31:0] next_point;

    always @(*) begin
        // Stepped is left only by a SYN or by P moving up, since a step of several sites can leave S at 0.
        if (loop_syn) begin
            next_state = loop_rejected ? STATE_LOST : (loop_several ? STATE_STEPPED : STATE_TRACKING);
        end else if (take_lost) begin
            next_state = STATE_LOST;
        end else if (take_step) begin
            next_state = (last_step_nonzero | (state == STATE_STEPPED) | loop_several) ? STATE_STEPPED : STATE_TRACKING;
        end else if (take_move) begin
            next_state = STATE_TRACKING;
        end else begin
            next_state = state;
        end

        if (loop_syn | take_step) begin
            next_last_step = loop_step;
        end else if (take_move) begin
            next_last_step = 11'd0;
        end else begin
            next_last_step = last_step;
        end

        if (loop_syn) begin
            next_delta = loop_step_wide;
        end else if (take_step) begin
            next_delta = delta_sum[18:0];
        end else begin
            next_delta = delta;
        end

        if (loop_syn | take_step) begin
            next_point = loop_point;
        end else if (take_move) begin
            next_point = loop_seq;
        end else begin
            next_point = point;
        end
    end

    assign next_record = {next_state, next_last_step, next_delta, next_point};
    assign record_changed = loop_syn | take_lost | take_step | take_move;

    always @(posedge clk) begin
        if (loop_valid) begin
            forward_record <= next_record;
        end
    end

    // RESULT
    wire [19:0] retransmit_offset = {delta[18], delta} - {{9{last_step[10]}}, last_step};
    wire [19:0] tracked_offset = ahead ? {delta[18], delta} : retransmit_offset;

    always @(posedge clk) begin
        if (core_reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= loop_valid;
        end
        result_offset <= (loop_syn | ~tracked) ? 32'd0 : {{12{tracked_offset[19]}}, tracked_offset};
        result_lost <= loop_syn ? loop_rejected : (~tracked | take_lost);
        result_stale <= ~loop_syn & tracked & ~ahead & (far_behind | (state == STATE_STEPPED));
    end

    // REVERSE RECORD
    // The reverse read takes the record written at its read edge from the forwarding register, and the record
    // written at the capture edge straight from the loop, so it always holds the newest record.
    reg       reverse_pending;
    reg [7:0] reverse_bank_select;
    reg       reverse_from_loop;
    reg       reverse_from_forward;

    always @(posedge clk) begin
        if (core_reset) begin
            reverse_pending <= 1'b0;
            reverse_record_valid <= 1'b0;
        end else begin
            reverse_pending <= reverse_grant;
            reverse_record_valid <= reverse_pending;
        end
        for (i = 0; i < 8; i = i + 1) begin
            reverse_bank_select[i] <= reverse_flow[2:0] == i[2:0];
        end
        reverse_from_loop <= input_valid & (input_flow == reverse_flow);
        reverse_from_forward <= recent_valid & (recent_flow == reverse_flow);
    end

    reg [63:0] reverse_read_record;

    always @(*) begin
        reverse_read_record = 64'd0;
        for (i = 0; i < 8; i = i + 1) begin
            reverse_read_record = reverse_read_record | (bank_read_data[64*i +: 64] & {64{reverse_bank_select[i]}});
        end
    end

    always @(posedge clk) begin
        if (reverse_pending) begin
            if (reverse_from_loop) begin
                reverse_record <= next_record;
            end else if (reverse_from_forward) begin
                reverse_record <= forward_record;
            end else begin
                reverse_record <= reverse_read_record;
            end
        end
    end

endmodule
