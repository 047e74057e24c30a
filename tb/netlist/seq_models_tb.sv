`timescale 1ns / 1ps

module seq_models_tb;

  logic clk = 0;
  logic [12:0] d = '0;
  logic [12:0] se = '0;
  logic [12:0] si = '0;
  wire [12:0] kit;
  wire [12:0] fast;
  integer mismatches = 0;
  integer compares = 0;

  SDFHx1_ASAP7_75t_R_delayed u_kit_0 (.QN(kit[0]), .CLK(clk), .D(d[0]), .SE(se[0]), .SI(si[0]));
  SDFHx1_ASAP7_75t_R_fast u_fast_0 (.QN(fast[0]), .CLK(clk), .D(d[0]), .SE(se[0]), .SI(si[0]));
  SDFHx2_ASAP7_75t_R_delayed u_kit_1 (.QN(kit[1]), .CLK(clk), .D(d[1]), .SE(se[1]), .SI(si[1]));
  SDFHx2_ASAP7_75t_R_fast u_fast_1 (.QN(fast[1]), .CLK(clk), .D(d[1]), .SE(se[1]), .SI(si[1]));
  SDFHx3_ASAP7_75t_R_delayed u_kit_2 (.QN(kit[2]), .CLK(clk), .D(d[2]), .SE(se[2]), .SI(si[2]));
  SDFHx3_ASAP7_75t_R_fast u_fast_2 (.QN(fast[2]), .CLK(clk), .D(d[2]), .SE(se[2]), .SI(si[2]));
  SDFHx4_ASAP7_75t_R_delayed u_kit_3 (.QN(kit[3]), .CLK(clk), .D(d[3]), .SE(se[3]), .SI(si[3]));
  SDFHx4_ASAP7_75t_R_fast u_fast_3 (.QN(fast[3]), .CLK(clk), .D(d[3]), .SE(se[3]), .SI(si[3]));
  DFFHQNx1_ASAP7_75t_R_delayed u_kit_4 (.QN(kit[4]), .CLK(clk), .D(d[4]));
  DFFHQNx1_ASAP7_75t_R_fast u_fast_4 (.QN(fast[4]), .CLK(clk), .D(d[4]));
  DFFHQNx2_ASAP7_75t_R_delayed u_kit_5 (.QN(kit[5]), .CLK(clk), .D(d[5]));
  DFFHQNx2_ASAP7_75t_R_fast u_fast_5 (.QN(fast[5]), .CLK(clk), .D(d[5]));
  DFFHQNx3_ASAP7_75t_R_delayed u_kit_6 (.QN(kit[6]), .CLK(clk), .D(d[6]));
  DFFHQNx3_ASAP7_75t_R_fast u_fast_6 (.QN(fast[6]), .CLK(clk), .D(d[6]));
  DLLx1_ASAP7_75t_R_delayed u_kit_7 (.Q(kit[7]), .CLK(clk), .D(d[7]));
  DLLx1_ASAP7_75t_R_fast u_fast_7 (.Q(fast[7]), .CLK(clk), .D(d[7]));
  DLLx2_ASAP7_75t_R_delayed u_kit_8 (.Q(kit[8]), .CLK(clk), .D(d[8]));
  DLLx2_ASAP7_75t_R_fast u_fast_8 (.Q(fast[8]), .CLK(clk), .D(d[8]));
  DLLx3_ASAP7_75t_R_delayed u_kit_9 (.Q(kit[9]), .CLK(clk), .D(d[9]));
  DLLx3_ASAP7_75t_R_fast u_fast_9 (.Q(fast[9]), .CLK(clk), .D(d[9]));
  DHLx1_ASAP7_75t_R_delayed u_kit_10 (.Q(kit[10]), .CLK(clk), .D(d[10]));
  DHLx1_ASAP7_75t_R_fast u_fast_10 (.Q(fast[10]), .CLK(clk), .D(d[10]));
  DHLx2_ASAP7_75t_R_delayed u_kit_11 (.Q(kit[11]), .CLK(clk), .D(d[11]));
  DHLx2_ASAP7_75t_R_fast u_fast_11 (.Q(fast[11]), .CLK(clk), .D(d[11]));
  DHLx3_ASAP7_75t_R_delayed u_kit_12 (.Q(kit[12]), .CLK(clk), .D(d[12]));
  DHLx3_ASAP7_75t_R_fast u_fast_12 (.Q(fast[12]), .CLK(clk), .D(d[12]));

  always #5 clk = !clk;

  // inputs change away from the clock edges, in both phases, so that the
  // latches see changes while they are open
  initial begin
    for (integer step = 0; step < 4000; step++) begin
      #(1.5);
      d = {$urandom, $urandom};
      se = {$urandom, $urandom};
      si = {$urandom, $urandom};
      #(1.0);
      if (step > 4) begin
        compares++;
        if (kit !== fast) begin
          mismatches++;
          if (mismatches < 10)
            $display("SEQ MODELS MISMATCH at %0.2f ns: kit %b fast %b", $realtime, kit, fast);
        end
      end
      #(2.5);
    end
    if (mismatches == 0)
      $display("SEQ MODELS PASS: %0d cells, %0d compares", 13, compares);
    else
      $display("SEQ MODELS FAIL: %0d of %0d compares differ", mismatches, compares);
    $finish;
  end

endmodule
