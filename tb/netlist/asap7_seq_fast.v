`timescale 1ns / 1ps

// Behavioral flip-flops and latches for the long gate-level runs, about
// twice as fast in Icarus as the kit's table-based models. They switch 50 ps
// after the clock, as the delayed kit models do, and the bench
// seq_models_tb compares the two on random stimulus.

module SDFHx1_ASAP7_75t_R_fast (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= #0.05 !(SE ? SI : D);

endmodule

module SDFHx2_ASAP7_75t_R_fast (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= #0.05 !(SE ? SI : D);

endmodule

module SDFHx3_ASAP7_75t_R_fast (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= #0.05 !(SE ? SI : D);

endmodule

module SDFHx4_ASAP7_75t_R_fast (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= #0.05 !(SE ? SI : D);

endmodule

module DFFHQNx1_ASAP7_75t_R_fast (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= #0.05 !D;

endmodule

module DFFHQNx2_ASAP7_75t_R_fast (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= #0.05 !D;

endmodule

module DFFHQNx3_ASAP7_75t_R_fast (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= #0.05 !D;

endmodule

module DLLx1_ASAP7_75t_R_fast (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (!CLK)
      Q <= #0.05 D;

endmodule

module DLLx2_ASAP7_75t_R_fast (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (!CLK)
      Q <= #0.05 D;

endmodule

module DLLx3_ASAP7_75t_R_fast (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (!CLK)
      Q <= #0.05 D;

endmodule

module DHLx1_ASAP7_75t_R_fast (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (CLK)
      Q <= #0.05 D;

endmodule

module DHLx2_ASAP7_75t_R_fast (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (CLK)
      Q <= #0.05 D;

endmodule

module DHLx3_ASAP7_75t_R_fast (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (CLK)
      Q <= #0.05 D;

endmodule
