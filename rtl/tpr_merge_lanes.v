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
    output wire [NWORDS*64-1:0] lane_enable
);

    // RANGE OF LANES
    // Lanes at or above the first lane go to its word, lanes below it wrap into the next word.
    wire [6:0]  end_lane = {1'b0, lane_next} + count_next;
    wire [63:0] first_next;
    wire [63:0] wrap_next;

    genvar l;
    genvar g;
    genvar w;

    generate
        for (l = 0; l < 64; l = l + 1) begin : lane
            wire at_or_above = (l >= lane_next);
            wire below_end = (l < end_lane);
            wire below_wrap = end_lane[6] & (l < end_lane[5:0]);

            assign first_next[l] = at_or_above & below_end;
            assign wrap_next[l] = ~at_or_above & below_wrap;
        end
    endgenerate

    // REGISTERED RANGE AND WORD
    // The lane range is decoded while the pass waits in stage 2, so each residue byte is gated one
    // select away from a flop. The word comes late in stage 2 and stays a one-hot register, with a
    // copy per 8-lane group that drives 16 selects.
    wire enable_clock;

    tpr_clock_gate u_enable_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clock (enable_clock)
    );

    reg [63:0] first_lanes;                 // written in the first lane's word
    reg [63:0] wrap_lanes;                  // written in the next word

    always @(posedge enable_clock) begin
        first_lanes <= first_next;
        wrap_lanes <= wrap_next;
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : lane_group
            (* keep = "true" *) reg [NWORDS-1:0] word;

            (* keep *) always @(posedge enable_clock) begin
                word <= word_next;
            end

            for (w = 0; w < NWORDS; w = w + 1) begin : word_lanes
                for (l = 8*g; l < 8*g + 8; l = l + 1) begin : lane
                    assign lane_enable[64*w + l] = (first_lanes[l] & word[w])
                                                 | (wrap_lanes[l] & word[(w + NWORDS - 1) % NWORDS]);
                end
            end
        end
    endgenerate

endmodule
