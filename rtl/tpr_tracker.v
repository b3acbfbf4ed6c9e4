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
    input  wire [31:0] lookup_point,
    input  wire        lookup_rejected,

    // RESULT
    output wire        result_valid,
    output wire [31:0] result_offset,
    output wire        result_lost,
    output wire        result_stale,

    // REVERSE READ PORT
    input  wire        reverse_request,
    input  wire [9:0]  reverse_flow,
    output wire        reverse_grant,
    output wire        reverse_record_valid,
    output wire [63:0] reverse_record
);

endmodule
