module mem_rsp_stage #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [2:0]   in_tile,
  input  logic [2:0]   in_lane,
  input  logic [127:0] in_data,

  output logic         north_valid,
  output logic         south_valid,
  output logic [2:0]   lane,
  output logic [127:0] data
);

  logic here;

  assign here = in_valid && (in_tile[2:1] == 2'(COLUMN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
    end else begin
      north_valid <= here && !in_tile[0];
      south_valid <= here && in_tile[0];
    end
  end

  always_ff @(posedge clk) begin
    if (here) begin
      lane <= in_lane;
      data <= in_data;
    end
  end

endmodule
