// Flow records, the one-cycle read and adjust loop with a write-behind, and the reset sweep.
module tpr_tracker (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        core_reset_next,
    input  wire        test_enable,
    output wire        sweep_busy,
    output wire        hold_next,          // sweep_busy at the next edge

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
    input  wire [7:0]  reverse_bank,       // one-hot reverse_flow[2:0]
    output wire        reverse_grant,
    output reg         reverse_record_valid,
    output wire [63:0] reverse_record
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

    // The ports are held from a register of core_reset | sweep_active, built from the values at the next edge,
    // so that no ready waits for the reset's fanout. The units that own a port keep copies of it.
    reg busy;

    assign hold_next = core_reset_next | core_reset | (sweep_active & (sweep_row != 7'd127));

    always @(posedge clk) begin
        busy <= hold_next;
    end

    assign sweep_busy = busy;

    // INPUT STAGE
    // Forward lookups never wait for a read port, so one register stage is enough and the queue never fills.
    assign lookup_ready = ~busy;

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
    reg        loop_several;
    reg [10:0] loop_step;
    reg [31:0] loop_point;
    reg        loop_forward;             // take the newest record from the loop
    reg        loop_written;             // take the record written to the bank at the read edge
    reg  [7:0] loop_bank_select;         // one-hot bank read data to use

    // Lookup cases that need no record, each with the lookup's valid
    reg        loop_syn_valid;
    reg  [1:0] loop_syn_state;           // state a SYN sets
    reg        loop_open;                // not a SYN
    reg        loop_open_rejected;       // not a SYN, site rejected
    reg        loop_open_nonzero;        // not a SYN, no rejected site, T not 0
    reg        loop_open_step;           // not a SYN, no rejected site, T not 0 or several sites
    reg        loop_open_plain;          // not a SYN, no rejected site, no step

    wire       input_open = input_valid & ~input_syn;
    wire       input_clean = input_open & ~input_rejected;
    wire       input_nonzero = |input_step;

    // A lookup whose bank read meets the write-behind of its own row takes the written record instead.
    reg        written_valid;            // a lookup left the loop at this cycle's start
    reg  [9:0] written_flow;
    wire       input_written = input_valid & ~input_repeat & written_valid & (input_flow == written_flow);

    always @(posedge clk) begin
        if (core_reset) begin
            loop_valid <= 1'b0;
            loop_bank_select <= 8'd0;
            loop_forward <= 1'b0;
            loop_written <= 1'b0;
            loop_syn_valid <= 1'b0;
            loop_open <= 1'b0;
            loop_open_rejected <= 1'b0;
            loop_open_nonzero <= 1'b0;
            loop_open_step <= 1'b0;
            loop_open_plain <= 1'b0;
        end else begin
            loop_valid <= input_valid;
            loop_bank_select <= input_read_bank & {8{~input_written}};
            loop_forward <= input_valid & input_repeat;
            loop_written <= input_written;
            loop_syn_valid <= input_valid & input_syn;
            loop_open <= input_open;
            loop_open_rejected <= input_open & input_rejected;
            loop_open_nonzero <= input_clean & input_nonzero;
            loop_open_step <= input_clean & (input_nonzero | input_several);
            loop_open_plain <= input_clean & ~input_nonzero & ~input_several;
        end
        loop_flow <= input_flow;
        loop_seq <= input_seq;
        loop_syn <= input_syn;
        loop_rejected <= input_rejected;
        loop_several <= input_several;
        loop_step <= input_step;
        loop_point <= input_point;
        loop_syn_state <= input_rejected ? STATE_LOST : (input_several ? STATE_STEPPED : STATE_TRACKING);
    end

    wire [18:0] loop_step_wide = {{8{loop_step[10]}}, loop_step};

    // BANKS
    // The loop ends at the forwarded record, and the bank is written from it one edge later, so that the write
    // data and enable cross the tracker row in a cycle of their own.
    reg  [63:0] forward_record;          // newest record of the last completed lookup
    reg  [63:0] written_record;          // record written to its bank at this cycle's start
    reg  [7:0]  write_bank;              // one-hot bank of the lookup written at the next edge
    reg         write_changed;           // that lookup changed its record
    wire [63:0] next_record;
    wire        record_changed;
    wire [63:0] write_data = forward_record & {64{~sweep_active}};

    wire [511:0] bank_read_data;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            wire forward_read = input_read_bank[b];
            wire reverse_read = reverse_grant & reverse_bank[b];

            tpr_sram_flow u_bank (
                .clk           (clk),
                .read_enable   (forward_read | reverse_read),
                .read_address  (forward_read ? input_flow[9:3] : reverse_flow[9:3]),
                .read_data     (bank_read_data[64*b+63:64*b]),
                .write_enable  (sweep_active | (write_changed & write_bank[b])),
                .write_address (sweep_active ? sweep_row : written_flow[9:3]),
                .write_data    (write_data)
            );
        end
    endgenerate

    // READ ARBITRATION
    // A forward lookup that repeats the previous flow reads no bank, so the reverse path may use that port.
    assign reverse_grant = reverse_request & ~(|(input_read_bank & reverse_bank));

    // FORWARDING MUX
    reg [63:0] record;

    always @(*) begin
        record = (forward_record & {64{loop_forward}}) | (written_record & {64{loop_written}});
        for (i = 0; i < 8; i = i + 1) begin
            record = record | (bank_read_data[64*i +: 64] & {64{loop_bank_select[i]}});
        end
    end

    wire [1:0]  state = record[63:62];
    wire [10:0] last_step = record[61:51];
    wire [18:0] delta = record[50:32];
    wire [31:0] point = record[31:0];

    // SEQUENCE COMPARE
    // The carry into bit 30 of s - P sets the length of the loop, so it is formed from every bank's read data and
    // from the forwarded and written records at once, and the one-hot source select picks a single bit behind the
    // compare. The top two bits are resolved for both carries beside it and selected at the end.
    function automatic at_least_30;
        input [29:0] left;
        input [29:0] right;
        reg   [31:0] greater;
        reg   [31:0] equal;
        integer      bit_index;
        integer      span;
        begin
            greater = 32'd0;
            equal = {32{1'b1}};
            for (bit_index = 0; bit_index < 30; bit_index = bit_index + 1) begin
                greater[bit_index] = left[bit_index] & ~right[bit_index];
                equal[bit_index] = ~(left[bit_index] ^ right[bit_index]);
            end
            for (span = 1; span < 32; span = span * 2) begin
                for (bit_index = 0; bit_index + span < 32; bit_index = bit_index + 2 * span) begin
                    greater[bit_index] = greater[bit_index + span] | (equal[bit_index + span] & greater[bit_index]);
                    equal[bit_index] = equal[bit_index + span] & equal[bit_index];
                end
            end
            at_least_30 = greater[0] | equal[0];
        end
    endfunction

    wire [9:0] source_at_least;

    generate
        for (b = 0; b < 8; b = b + 1) begin : bank_compare
            assign source_at_least[b] = at_least_30(loop_seq[29:0], bank_read_data[64*b +: 30]);
        end
    endgenerate

    assign source_at_least[8] = at_least_30(loop_seq[29:0], forward_record[29:0]);
    assign source_at_least[9] = at_least_30(loop_seq[29:0], written_record[29:0]);

    wire low_at_least = |(source_at_least & {loop_written, loop_forward, loop_bank_select});
    wire low_equal = loop_seq[29:0] == point[29:0];
    wire same_30 = ~(loop_seq[30] ^ point[30]);
    wire same_31 = ~(loop_seq[31] ^ point[31]);

    wire ahead_carry = ~(same_31 ^ (loop_seq[30] | ~point[30]));
    wire ahead_plain = ~(same_31 ^ (loop_seq[30] & ~point[30]));
    wire far_ahead_carry = ahead_carry & ~same_30;
    wire far_ahead_plain = ahead_plain & same_30;
    wire far_behind_carry = ~ahead_carry & (same_30 | low_equal);
    wire far_behind_plain = ~ahead_plain & ~same_30;

    wire ahead = low_at_least ? ahead_carry : ahead_plain;
    wire far_behind = low_at_least ? far_behind_carry : far_behind_plain;

    // DELTA UPDATE
    // The step moves the top 8 bits of D by at most one, so they are incremented and decremented beside the add
    // on the low 11 bits, whose carry then picks one. Overflow follows from the same carry.
    wire [11:0] low_sum = {1'b0, delta[10:0]} + {1'b0, loop_step};
    wire        top_raise = low_sum[11] & ~loop_step[10];
    wire        top_lower = ~low_sum[11] & loop_step[10];
    wire [7:0]  top_up = delta[18:11] + 8'd1;
    wire [7:0]  top_down = delta[18:11] - 8'd1;
    wire [7:0]  top_sum = top_raise ? top_up : (top_lower ? top_down : delta[18:11]);
    wire [18:0] delta_sum = {top_sum, low_sum[10:0]};
    wire        delta_overflow = (top_raise & (delta[18:11] == 8'h7f)) | (top_lower & (delta[18:11] == 8'h80));

    // RECORD UPDATE
    // Every case that does not need the record was decided in the input stage, so the record only gates
    // one-hot field selects. All selects are low without a lookup, which also gives the sweep its zero record.
    // The new record is built once for each carry into bit 30 of s - P, and the carry picks one at the end.
    wire tracked = state[0];
    wire last_step_nonzero = |last_step;

    // Stepped is left only by a SYN or by P moving up, since a step of several sites can leave S at 0.
    wire step_stepped = last_step_nonzero | (state == STATE_STEPPED) | loop_several;

    wire [63:0] carry_record;
    wire [63:0] plain_record;
    wire        carry_changed;
    wire        plain_changed;
    wire        carry_lost;
    wire        plain_lost;

    genvar carry;
    generate
        for (carry = 0; carry < 2; carry = carry + 1) begin : update
            wire case_ahead = carry ? ahead_carry : ahead_plain;
            wire case_far_ahead = carry ? far_ahead_carry : far_ahead_plain;

            wire take_lost = tracked & (loop_open_rejected | (loop_open_nonzero & case_ahead & delta_overflow));
            wire take_step = tracked & loop_open_step & case_ahead & ~delta_overflow;
            wire take_move = tracked & loop_open_plain & case_far_ahead;
            wire take_new = loop_syn_valid | take_step;
            wire keep_fields = loop_open & ~take_step & ~take_move;
            wire keep_delta = loop_open & ~take_step;
            wire keep_state = keep_fields & ~take_lost;

            wire [1:0]  next_state;
            wire [10:0] next_last_step;
            wire [18:0] next_delta;
            wire [31:0] next_point;

            assign next_state[1] = (loop_syn_valid & loop_syn_state[1]) | take_lost | (take_step & step_stepped)
                                 | (keep_state & state[1]);
            assign next_state[0] = (loop_syn_valid & loop_syn_state[0]) | take_step | take_move
                                 | (keep_state & state[0]);
            assign next_last_step = ({11{take_new}} & loop_step) | ({11{keep_fields}} & last_step);
            assign next_delta = ({19{loop_syn_valid}} & loop_step_wide) | ({19{take_step}} & delta_sum)
                              | ({19{keep_delta}} & delta);
            assign next_point = ({32{take_new}} & loop_point) | ({32{take_move}} & loop_seq)
                              | ({32{keep_fields}} & point);

            if (carry) begin : carry_case
                assign carry_record = {next_state, next_last_step, next_delta, next_point};
                assign carry_changed = loop_syn_valid | take_lost | take_step | take_move;
                assign carry_lost = take_lost;
            end else begin : plain_case
                assign plain_record = {next_state, next_last_step, next_delta, next_point};
                assign plain_changed = loop_syn_valid | take_lost | take_step | take_move;
                assign plain_lost = take_lost;
            end
        end
    endgenerate

    assign next_record = low_at_least ? carry_record : plain_record;
    assign record_changed = low_at_least ? carry_changed : plain_changed;
    wire   take_lost = low_at_least ? carry_lost : plain_lost;

    // The forwarded record is clock gated, so that no hold multiplexer sits at the end of the loop.
    wire forward_clock;

    tpr_clock_gate u_forward_gate (
        .clk         (clk),
        .enable      (loop_valid),
        .test_enable (test_enable),
        .gated_clock (forward_clock)
    );

    always @(posedge forward_clock) begin
        forward_record <= next_record;
    end

    // WRITE-BEHIND
    // The bank's one-hot select is registered from the flow alone, and only the single write_changed flag ends the
    // loop, so no loop register has to sit beside a far bank.
    always @(posedge clk) begin
        if (core_reset) begin
            written_valid <= 1'b0;
            write_bank <= 8'd0;
            write_changed <= 1'b0;
        end else begin
            written_valid <= loop_valid;
            for (i = 0; i < 8; i = i + 1) begin
                write_bank[i] <= loop_valid & (loop_flow[2:0] == i[2:0]);
            end
            write_changed <= loop_valid & record_changed;
        end
        written_flow <= loop_flow;
    end

    wire written_clock;

    tpr_clock_gate u_written_gate (
        .clk         (clk),
        .enable      (written_valid),
        .test_enable (test_enable),
        .gated_clock (written_clock)
    );

    always @(posedge written_clock) begin
        written_record <= forward_record;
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
    // The bank lags the loop by up to two lookups, so the reverse read takes, newest first, the loop's new record
    // at its capture edge, the forwarded record, or the record written to the bank at its read edge. The loop's new
    // record is the forwarded record for the cycle after that edge, so it is selected there and the reverse
    // register stays out of the loop.
    reg       reverse_pending;
    reg [7:0] reverse_bank_select;
    reg       reverse_from_loop;
    reg       reverse_from_forward;
    reg       reverse_from_written;

    always @(posedge clk) begin
        if (core_reset) begin
            reverse_pending <= 1'b0;
            reverse_record_valid <= 1'b0;
        end else begin
            reverse_pending <= reverse_grant;
            reverse_record_valid <= reverse_pending;
        end
        reverse_bank_select <= reverse_bank;
        reverse_from_loop <= input_valid & (input_flow == reverse_flow);
        reverse_from_forward <= recent_valid & (recent_flow == reverse_flow);
        reverse_from_written <= written_valid & (written_flow == reverse_flow);
    end

    // Selected per bank pair, then across the pairs
    wire [4*64-1:0] reverse_pair_record;

    generate
        for (b = 0; b < 4; b = b + 1) begin : reverse_pair
            (* keep *) wire [63:0] pair_record = (bank_read_data[128*b +: 64] & {64{reverse_bank_select[2*b]}})
                                               | (bank_read_data[128*b + 64 +: 64] & {64{reverse_bank_select[2*b+1]}});

            assign reverse_pair_record[64*b +: 64] = pair_record;
        end
    endgenerate

    wire [63:0] reverse_read_record = reverse_pair_record[63:0] | reverse_pair_record[127:64]
                                    | reverse_pair_record[191:128] | reverse_pair_record[255:192];

    wire reverse_clock;

    tpr_clock_gate u_reverse_gate (
        .clk         (clk),
        .enable      (reverse_pending),
        .test_enable (test_enable),
        .gated_clock (reverse_clock)
    );

    reg        reverse_take_forward;
    reg [63:0] reverse_held;

    always @(posedge reverse_clock) begin
        reverse_take_forward <= reverse_from_loop;
        if (reverse_from_forward) begin
            reverse_held <= forward_record;
        end else if (reverse_from_written) begin
            reverse_held <= written_record;
        end else begin
            reverse_held <= reverse_read_record;
        end
    end

    assign reverse_record = reverse_take_forward ? forward_record : reverse_held;

endmodule
