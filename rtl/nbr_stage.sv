module nbr_stage (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  // no reset, so that a core reset never drops a beat passing through
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_data <= in_data;
  end

endmodule
