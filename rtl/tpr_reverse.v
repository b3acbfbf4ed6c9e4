// Acknowledgment renumbering and checksum patch on the reverse header stream.
module tpr_reverse (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        sweep_busy,

    // REVERSE STREAM IN
    input  wire        rev_in_valid,
    output wire        rev_in_ready,
    input  wire [95:0] rev_in_header,
    input  wire [9:0]  rev_in_flow,

    // REVERSE STREAM OUT
    output wire        rev_out_valid,
    input  wire        rev_out_ready,
    output wire [95:0] rev_out_header,
    output wire [9:0]  rev_out_flow,
    output wire [1:0]  rev_out_flags,

    // TRACKER READ PORT
    output wire        reverse_request,
    output wire [9:0]  reverse_flow,
    input  wire        reverse_grant,
    input  wire        reverse_record_valid,
    input  wire [63:0] reverse_record,

    // COUNTER EVENTS
    output wire        event_rev_header,
    output wire        event_rev_inexact
);

endmodule
