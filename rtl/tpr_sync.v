// Reset synchronizer, asynchronous assertion and synchronous release.
module tpr_sync (
  input  wire clk,
  input  wire async_reset_n,
  input  wire scan_mode,
  output wire sync_reset_n
);

  reg stage1_reg;
  reg stage2_reg;

  always @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  // Scan bypass holds the reset inactive so the test controller owns the flops.
  assign sync_reset_n = stage2_reg | scan_mode;

endmodule
