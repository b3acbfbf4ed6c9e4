// Lane write enables of one merge piece, per residue word.
module tpr_merge_lanes #(
    parameter NWORDS = 4
) (
    input  wire                 clk,
    input  wire                 load,
    input  wire [5:0]           lane_next,  // first lane written
    input  wire [6:0]           count_next, // bytes written, 0 to 64
    input  wire [NWORDS-1:0]    word_next,  // one-hot word of the first lane
    output wire [NWORDS*64-1:0] lane_enable
);

    reg [5:0]        first_lane;
    reg [6:0]        count;
    reg [NWORDS-1:0] word;

    always @(posedge clk) begin
        if (load) begin
            first_lane <= lane_next;
            count <= count_next;
            word <= word_next;
        end
    end

    // RANGE OF LANES
    // Lanes at or above the first lane go to its word, lanes below it wrap into the next word.
    wire [6:0]  end_lane = {1'b0, first_lane} + count;
    wire [63:0] in_range;
    wire [63:0] wrapped;

    genvar l;
    genvar w;

    generate
        for (l = 0; l < 64; l = l + 1) begin : lane
            wire at_or_above = (l >= first_lane);
            wire below_end = (l < end_lane);
            wire below_wrap = end_lane[6] & (l < end_lane[5:0]);

            assign in_range[l] = (at_or_above & below_end) | below_wrap;
            assign wrapped[l] = ~at_or_above;
        end

        for (w = 0; w < NWORDS; w = w + 1) begin : word_lanes
            for (l = 0; l < 64; l = l + 1) begin : lane
                assign lane_enable[64*w + l] = in_range[l]
                                             & (wrapped[l] ? word[(w + NWORDS - 1) % NWORDS] : word[w]);
            end
        end
    endgenerate

endmodule
