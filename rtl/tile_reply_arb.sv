module tile_reply_arb #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 taken,
  input  logic [LANES-1:0]     request,
  input  logic [LANES-1:0]     request_high,
  input  logic [512*LANES-1:0] request_data,
  output logic [LANES-1:0]     grant,
  output logic                 reply_valid,
  output logic [255:0]         reply_data
);

  // the output register holds its beat until the registered taken returns
  logic             free;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] upper;
  logic [LANES-1:0] candidates;

  assign free = !reply_valid || taken;

  // round robin
  assign eligible = free ? request : '0;
  assign upper = eligible & after_last;
  assign candidates = (upper != '0) ? upper : eligible;
  assign grant = candidates & ~(candidates - LANES'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (grant != '0) begin
      after_last <= ~(grant | (grant - LANES'(1)));
    end
  end

  // output register
  // each lane offers all eight registers, and the half is chosen here
  logic [255:0] selected_data;

  always_comb begin
    selected_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_data |= {256{grant[lane] && !request_high[lane]}} & request_data[512*lane +: 256];
      selected_data |= {256{grant[lane] && request_high[lane]}} & request_data[512*lane + 256 +: 256];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else if (free) begin
      reply_valid <= grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      reply_data <= selected_data;
    end
  end

endmodule
