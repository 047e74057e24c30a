module tile_fetch_arb #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [LANES-1:0]   request,
  input  logic [6*LANES-1:0] request_row,
  output logic [LANES-1:0]   grant,
  output logic               fetch_req_valid,
  output logic [2:0]         fetch_req_lane,
  output logic [5:0]         fetch_req_row
);

  // round robin
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] upper;
  logic [LANES-1:0] candidates;

  assign upper = request & after_last;
  assign candidates = (upper != '0) ? upper : request;
  assign grant = candidates & ~(candidates - LANES'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (grant != '0) begin
      after_last <= ~(grant | (grant - LANES'(1)));
    end
  end

  // output register
  logic [2:0] selected_lane;
  logic [5:0] selected_row;

  always_comb begin
    selected_lane = '0;
    selected_row = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_lane |= {3{grant[lane]}} & 3'(lane);
      selected_row |= {6{grant[lane]}} & request_row[6*lane +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req_valid <= 1'b0;
    end else begin
      fetch_req_valid <= grant != '0;
    end
    fetch_req_lane <= selected_lane;
    fetch_req_row <= selected_row;
  end

endmodule
