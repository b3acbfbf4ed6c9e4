// Byte rotator over 64 lanes with a registered, replicated shift amount.
module tpr_rotator (
    input  wire         clk,
    input  wire         load,
    input  wire         test_enable,
    input  wire [5:0]   shift_next,
    input  wire [511:0] data_in,
    output wire [511:0] data_out            // lane l = data_in lane (l - shift) mod 64
);

    // SHIFT COPIES
    // One copy per 8-lane group cuts the fanout of each select to 8 lanes per level. The
    // copies are identical, so keep attributes on the registers and their processes stop
    // synthesis from merging them (on the register alone the copies were merged). They sit
    // behind a clock gate, so the late load reaches one gate and no hold multiplexers.
    wire [47:0] shift_group;
    wire        shift_clock;

    tpr_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clock (shift_clock)
    );

    genvar g;
    genvar k;
    genvar l;

    generate
        for (g = 0; g < 8; g = g + 1) begin : group
            (* keep = "true" *) reg [5:0] shift_amount;

            (* keep *) always @(posedge shift_clock) begin
                shift_amount <= shift_next;
            end

            assign shift_group[6*g +: 6] = shift_amount;
        end
    endgenerate

    // ROTATE BY 1, 2, 4, 8, 16, 32 LANES
    wire [511:0] stage [0:6];

    assign stage[0] = data_in;

    generate
        for (k = 0; k < 6; k = k + 1) begin : level
            for (l = 0; l < 64; l = l + 1) begin : lane
                assign stage[k+1][8*l +: 8] = shift_group[6*(l/8) + k]
                                            ? stage[k][8*((l + 64 - (1 << k)) % 64) +: 8]
                                            : stage[k][8*l +: 8];
            end
        end
    endgenerate

    assign data_out = stage[6];

endmodule
