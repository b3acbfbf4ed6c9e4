// Scan flops of the netlist on the kit's models, with 10 ps on QN so that a shift never races the clock tree.
`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  wire stored;

  SDFHx1_ASAP7_75t_R u_flop (.QN (stored), .D (D), .SE (SE), .SI (SI), .CLK (CLK));

  assign #0.01 QN = stored;

endmodule

module SDFHx2_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  wire stored;

  SDFHx2_ASAP7_75t_R u_flop (.QN (stored), .D (D), .SE (SE), .SI (SI), .CLK (CLK));

  assign #0.01 QN = stored;

endmodule

module SDFHx3_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  wire stored;

  SDFHx3_ASAP7_75t_R u_flop (.QN (stored), .D (D), .SE (SE), .SI (SI), .CLK (CLK));

  assign #0.01 QN = stored;

endmodule

module SDFHx4_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  wire stored;

  SDFHx4_ASAP7_75t_R u_flop (.QN (stored), .D (D), .SE (SE), .SI (SI), .CLK (CLK));

  assign #0.01 QN = stored;

endmodule
