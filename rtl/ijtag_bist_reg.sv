module ijtag_bist_reg #(
  parameter bit EARLY_SO = 1'b0
) (
  input  logic       tck,
  input  logic       rst_n,
  input  logic       capture,
  input  logic       shift,
  input  logic       update,
  input  logic       si,
  output logic       so,
  input  logic       busy,
  input  logic       done,
  input  logic       fail,
  input  logic [7:0] fail_address,
  output logic       run,
  output logic       continuous
);

  logic [15:0] shift_register;
  logic [15:0] shift_register_next;

  always_comb begin
    if (capture) begin
      shift_register_next = {fail_address, 3'b000, fail, done, busy, continuous, run};
    end else if (shift) begin
      shift_register_next = {si, shift_register[15:1]};
    end else begin
      shift_register_next = shift_register;
    end
  end

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      shift_register <= 16'd0;
      run <= 1'b0;
      continuous <= 1'b0;
    end else begin
      shift_register <= shift_register_next;
      if (update) begin
        run <= shift_register[0];
        continuous <= shift_register[1];
      end
    end
  end

  // with EARLY_SO, so gives the value that bit 0 takes at the next edge
  assign so = EARLY_SO ? shift_register_next[0] : shift_register[0];

endmodule
