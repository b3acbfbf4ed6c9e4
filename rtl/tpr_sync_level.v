// Two-flop synchronizer for a level that may change at any time relative to clk. The first flop may go
// metastable; the second samples it a whole cycle later, so the output has had a cycle to settle.
module tpr_sync_level (
  input  wire clk,
  input  wire level_in,
  output wire level_out
);

  reg stage1_reg;
  reg stage2_reg;

  always @(posedge clk) begin
    stage1_reg <= level_in;
    stage2_reg <= stage1_reg;
  end

  assign level_out = stage2_reg;

endmodule
