// One merge unit: replacement string and following payload piece of one site.
module tpr_merge_unit #(
    parameter NWORDS = 4
) (
    input  wire                  clk,
    input  wire                  load,
    input  wire                  test_enable,

    // REPLACEMENT STRING
    input  wire [8*512-1:0]      queue_strings,
    input  wire [7:0]            string_slot_next,     // one-hot ring slot, registered
    input  wire [5:0]            string_shift_next,
    input  wire [5:0]            string_lane_next,
    input  wire [6:0]            string_count_next,
    input  wire [NWORDS-1:0]     string_word_next,

    // PAYLOAD PIECE AFTER THE SITE
    input  wire [511:0]          payload_data,
    input  wire [5:0]            payload_shift_next,
    input  wire [5:0]            payload_lane_next,
    input  wire [6:0]            payload_count_next,
    input  wire [NWORDS-1:0]     payload_word_next,

    // RESIDUE WRITE
    output wire [NWORDS*64-1:0]  write_enable,
    output wire [NWORDS*512-1:0] write_data
);

    // STRING SELECT
    // The string is picked from its ring slot while the pass waits in stage 2 and registered with
    // the pass, so that stage 3 starts at the rotator. The slot keeps its string until the pass is
    // written, since the queue refills a slot only after its release.
    reg [511:0] string_next;

    always @* begin : slot_select
        integer s;

        string_next = 512'd0;
        for (s = 0; s < 8; s = s + 1) begin
            string_next = string_next | ({512{string_slot_next[s]}} & queue_strings[512*s +: 512]);
        end
    end

    wire        string_clock;
    reg [511:0] string_data;

    tpr_clock_gate u_string_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clock (string_clock)
    );

    always @(posedge string_clock) begin
        string_data <= string_next;
    end

    // ROTATORS AND LANES
    wire [511:0]          string_rotated;
    wire [511:0]          payload_rotated;
    wire [NWORDS*64-1:0]  string_enable;
    wire [NWORDS*64-1:0]  payload_enable;

    tpr_rotator u_string_rotator (
        .clk         (clk),
        .load        (load),
        .test_enable (test_enable),
        .shift_next  (string_shift_next),
        .data_in     (string_data),
        .data_out    (string_rotated)
    );

    tpr_merge_lanes #(.NWORDS(NWORDS)) u_string_lanes (
        .clk         (clk),
        .load        (load),
        .test_enable (test_enable),
        .lane_next   (string_lane_next),
        .count_next  (string_count_next),
        .word_next   (string_word_next),
        .lane_enable (string_enable)
    );

    tpr_rotator u_payload_rotator (
        .clk         (clk),
        .load        (load),
        .test_enable (test_enable),
        .shift_next  (payload_shift_next),
        .data_in     (payload_data),
        .data_out    (payload_rotated)
    );

    tpr_merge_lanes #(.NWORDS(NWORDS)) u_payload_lanes (
        .clk         (clk),
        .load        (load),
        .test_enable (test_enable),
        .lane_next   (payload_lane_next),
        .count_next  (payload_count_next),
        .word_next   (payload_word_next),
        .lane_enable (payload_enable)
    );

    // BYTE SELECT
    genvar w;
    genvar l;

    generate
        for (w = 0; w < NWORDS; w = w + 1) begin : word_bytes
            for (l = 0; l < 64; l = l + 1) begin : lane
                assign write_enable[64*w + l] = string_enable[64*w + l] | payload_enable[64*w + l];
                assign write_data[512*w + 8*l +: 8] = ({8{string_enable[64*w + l]}} & string_rotated[8*l +: 8])
                                                    | ({8{payload_enable[64*w + l]}} & payload_rotated[8*l +: 8]);
            end
        end
    endgenerate

endmodule
