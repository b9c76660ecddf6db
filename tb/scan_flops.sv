// Scan flops for the scan shift run, with the function of the kit's SDFH and SDFL cells
//
// The kit's models spend about 25 primitives on each scan flop, mostly timing-check terms, and
// the top's 49,000 scan flops did not finish 6,000 shift cycles in 20 minutes of Icarus. These
// models keep the function (QN takes the inverse of SI when SE is high, else of D) and the 1 ps
// output delay of the other wrapped flops. An unknown clock edge leaves the flop unknown.
`timescale 1ps / 1ps

module SDFHx1_ASAP7_75t_R_shift (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;

  always @(posedge CLK) state <= CLK === 1'b1 ? ~(SE ? SI : D) : 1'bx;
  assign #1 QN = state;

endmodule

module SDFHx2_ASAP7_75t_R_shift (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;

  always @(posedge CLK) state <= CLK === 1'b1 ? ~(SE ? SI : D) : 1'bx;
  assign #1 QN = state;

endmodule

module SDFHx3_ASAP7_75t_R_shift (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;

  always @(posedge CLK) state <= CLK === 1'b1 ? ~(SE ? SI : D) : 1'bx;
  assign #1 QN = state;

endmodule

module SDFHx4_ASAP7_75t_R_shift (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;

  always @(posedge CLK) state <= CLK === 1'b1 ? ~(SE ? SI : D) : 1'bx;
  assign #1 QN = state;

endmodule

module SDFLx1_ASAP7_75t_R_shift (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;

  always @(negedge CLK) state <= CLK === 1'b0 ? ~(SE ? SI : D) : 1'bx;
  assign #1 QN = state;

endmodule

module SDFLx2_ASAP7_75t_R_shift (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;

  always @(negedge CLK) state <= CLK === 1'b0 ? ~(SE ? SI : D) : 1'bx;
  assign #1 QN = state;

endmodule

module SDFLx3_ASAP7_75t_R_shift (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;

  always @(negedge CLK) state <= CLK === 1'b0 ? ~(SE ? SI : D) : 1'bx;
  assign #1 QN = state;

endmodule

module SDFLx4_ASAP7_75t_R_shift (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;

  always @(negedge CLK) state <= CLK === 1'b0 ? ~(SE ? SI : D) : 1'bx;
  assign #1 QN = state;

endmodule
