// Two-flop synchronizer for a level.
module tpr_sync_level (
  input  wire clk,
  input  wire level_in,
  output wire level_out
);

  reg stage1_reg;  // may go metastable
  reg stage2_reg;

  always @(posedge clk) begin
    stage1_reg <= level_in;
    stage2_reg <= stage1_reg;
  end

  assign level_out = stage2_reg;

endmodule
