// Four-state behavioural model of the kit's integrated clock gate, for simulation only.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  // Enable latch, open while CLK is low
  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
