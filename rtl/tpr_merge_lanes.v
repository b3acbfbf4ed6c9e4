// Lane write enables of one merge piece, per residue word.
module tpr_merge_lanes #(
    parameter NWORDS = 4
) (
    input  wire                 clk,
    input  wire                 load,
    input  wire                 test_enable,
    input  wire [5:0]           lane_next,  // first lane written
    input  wire [6:0]           count_next, // bytes written, 0 to 64
    input  wire [NWORDS-1:0]    word_next,  // one-hot word of the first lane
    output reg  [NWORDS*64-1:0] lane_enable
);

    // RANGE OF LANES
    // Lanes at or above the first lane go to its word, lanes below it wrap into the next word.
    wire [6:0]  end_lane = {1'b0, lane_next} + count_next;
    wire [63:0] in_range;
    wire [63:0] wrapped;
    wire [NWORDS*64-1:0] enable_next;

    genvar l;
    genvar w;

    generate
        for (l = 0; l < 64; l = l + 1) begin : lane
            wire at_or_above = (l >= lane_next);
            wire below_end = (l < end_lane);
            wire below_wrap = end_lane[6] & (l < end_lane[5:0]);

            assign in_range[l] = (at_or_above & below_end) | below_wrap;
            assign wrapped[l] = ~at_or_above;
        end

        for (w = 0; w < NWORDS; w = w + 1) begin : word_lanes
            for (l = 0; l < 64; l = l + 1) begin : lane
                assign enable_next[64*w + l] = in_range[l]
                                             & (wrapped[l] ? word_next[(w + NWORDS - 1) % NWORDS] : word_next[w]);
            end
        end
    endgenerate

    // ENABLE REGISTER
    // The decode is done while the pass waits in stage 2, so each residue byte is gated from a flop.
    wire enable_clock;

    tpr_clock_gate u_enable_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clock (enable_clock)
    );

    always @(posedge enable_clock) begin
        lane_enable <= enable_next;
    end

endmodule
