`timescale 1ns / 1ps

// The kit's flip-flops and latches switch in zero time, so a flop whose clock
// passes more tree buffers than its neighbor's would capture the neighbor's
// new value at the same edge. Each output is delayed by 50 ps instead, which
// gives every capture the value from before the edge.

module SDFHx1_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn_now;

  SDFHx1_ASAP7_75t_R u_cell (.QN(qn_now), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = qn_now;

endmodule

module SDFHx2_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn_now;

  SDFHx2_ASAP7_75t_R u_cell (.QN(qn_now), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = qn_now;

endmodule

module SDFHx3_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn_now;

  SDFHx3_ASAP7_75t_R u_cell (.QN(qn_now), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = qn_now;

endmodule

module SDFHx4_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn_now;

  SDFHx4_ASAP7_75t_R u_cell (.QN(qn_now), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = qn_now;

endmodule

module DFFHQNx1_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire qn_now;

  DFFHQNx1_ASAP7_75t_R u_cell (.QN(qn_now), .D(D), .CLK(CLK));
  assign #0.05 QN = qn_now;

endmodule

module DFFHQNx2_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire qn_now;

  DFFHQNx2_ASAP7_75t_R u_cell (.QN(qn_now), .D(D), .CLK(CLK));
  assign #0.05 QN = qn_now;

endmodule

module DFFHQNx3_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire qn_now;

  DFFHQNx3_ASAP7_75t_R u_cell (.QN(qn_now), .D(D), .CLK(CLK));
  assign #0.05 QN = qn_now;

endmodule

module DLLx1_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;
  wire q_now;

  DLLx1_ASAP7_75t_R u_cell (.Q(q_now), .D(D), .CLK(CLK));
  assign #0.05 Q = q_now;

endmodule

module DLLx2_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;
  wire q_now;

  DLLx2_ASAP7_75t_R u_cell (.Q(q_now), .D(D), .CLK(CLK));
  assign #0.05 Q = q_now;

endmodule

module DLLx3_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;
  wire q_now;

  DLLx3_ASAP7_75t_R u_cell (.Q(q_now), .D(D), .CLK(CLK));
  assign #0.05 Q = q_now;

endmodule

module DHLx1_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;
  wire q_now;

  DHLx1_ASAP7_75t_R u_cell (.Q(q_now), .D(D), .CLK(CLK));
  assign #0.05 Q = q_now;

endmodule

module DHLx2_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;
  wire q_now;

  DHLx2_ASAP7_75t_R u_cell (.Q(q_now), .D(D), .CLK(CLK));
  assign #0.05 Q = q_now;

endmodule

module DHLx3_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;
  wire q_now;

  DHLx3_ASAP7_75t_R u_cell (.Q(q_now), .D(D), .CLK(CLK));
  assign #0.05 Q = q_now;

endmodule
