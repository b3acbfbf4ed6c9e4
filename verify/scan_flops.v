// Two-state models of the kit's scan and reset flops for Verilator, whose UDP flops update without delay and race.
module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end
endmodule
