// String store: two 64 x 256 macros, the length table and the commit port.
module tpr_strings (
    input  wire         clk,
    input  wire         test_enable,

    // COMMIT FROM THE AXI4-LITE UNIT
    input  wire         commit_valid,
    input  wire [5:0]   commit_index,
    input  wire [6:0]   commit_length,
    input  wire [511:0] commit_data,

    // READ PORT
    input  wire         string_read_valid,
    input  wire [5:0]   string_read_index,
    output wire         string_read_grant,
    output wire [511:0] string_read_data,
    output reg  [6:0]   string_read_length
);

    // PORT ARBITRATION
    // The commit takes the single port for its one cycle and a read waits.
    assign string_read_grant = ~commit_valid;

    wire       macro_enable = commit_valid | string_read_valid;
    wire [5:0] macro_address = commit_valid ? commit_index : string_read_index;

    // MACROS
    tpr_sram_string u_low (
        .clk          (clk),
        .enable       (macro_enable),
        .write_enable (commit_valid),
        .address      (macro_address),
        .write_data   (commit_data[255:0]),
        .read_data    (string_read_data[255:0])
    );

    tpr_sram_string u_high (
        .clk          (clk),
        .enable       (macro_enable),
        .write_enable (commit_valid),
        .address      (macro_address),
        .write_data   (commit_data[511:256]),
        .read_data    (string_read_data[511:256])
    );

    // LENGTH TABLE
    wire [64*7-1:0] length_table;
    wire [6:0]      commit_length_limited = commit_length[6] ? 7'd64 : commit_length;

    genvar row;
    generate
        for (row = 0; row < 64; row = row + 1) begin : length_rows
            wire      row_clock;
            reg [6:0] length;

            tpr_clock_gate u_row_gate (
                .clk         (clk),
                .enable      (commit_valid & (commit_index == row)),
                .test_enable (test_enable),
                .gated_clock (row_clock)
            );

            always @(posedge row_clock) begin
                length <= commit_length_limited;
            end

            assign length_table[7*row +: 7] = length;
        end
    endgenerate

    always @(posedge clk) begin
        if (string_read_valid & ~commit_valid) begin
            string_read_length <= length_table[7*string_read_index +: 7];
        end
    end

endmodule
