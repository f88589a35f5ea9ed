// Scan flops for the shift simulation, with a clock-to-output delay. The kit's models switch in
// zero time once their specify blocks are left out, so a flop whose clock passes fewer buffers and
// gates than the next one in the chain would be sampled after it has already changed.
`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule
