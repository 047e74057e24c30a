// Four of the twelve logic cells here are SLVT (33.3%). The eight taps,
// fillers and decaps must not be counted, because with them the share would
// be 5 of 20, exactly the limit, and the fault would pass.
module vt_fault (
  input  clk,
  input  a,
  input  b,
  output q0,
  output q1
);

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire d0;
  wire d1;
  wire q0_n;
  wire q1_n;
  wire low;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  NOR2x1_ASAP7_75t_SL u_nor (.A(n2), .B(q1), .Y(n3));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n3), .B(q0), .Y(n4));
  BUFx2_ASAP7_75t_R u_buffer (.A(n4), .Y(d0));
  AND2x2_ASAP7_75t_R u_and (.A(q0), .B(a), .Y(n5));
  OR2x2_ASAP7_75t_R u_or (.A(n5), .B(low), .Y(d1));
  TIELOx1_ASAP7_75t_R u_tie_low (.L(low));
  DFFHQNx1_ASAP7_75t_L u_q0 (.CLK(clk), .D(d0), .QN(q0_n));
  DFFHQNx1_ASAP7_75t_L u_q1 (.CLK(clk), .D(d1), .QN(q1_n));
  INVx2_ASAP7_75t_L u_q0_out (.A(q0_n), .Y(q0));
  NAND2x1_ASAP7_75t_L u_q1_out (.A(q1_n), .B(q1_n), .Y(q1));

  // physical only
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  FILLER_ASAP7_75t_R u_fill_0 ();
  FILLER_ASAP7_75t_R u_fill_1 ();
  FILLERxp5_ASAP7_75t_SL u_fill_2 ();
  DECAPx2_ASAP7_75t_R u_decap_0 ();
  DECAPx2_ASAP7_75t_R u_decap_1 ();
  DECAPx4_ASAP7_75t_L u_decap_2 ();

endmodule
