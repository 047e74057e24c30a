module tile_mem_arb #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                taken,
  input  logic [LANES-1:0]    request,
  input  logic [LANES-1:0]    request_write,
  input  logic [48*LANES-1:0] request_addr,
  input  logic [64*LANES-1:0] request_wdata,
  output logic [LANES-1:0]    grant,
  output logic                mem_req_valid,
  output logic                mem_req_write,
  output logic [2:0]          mem_req_lane,
  output logic [47:0]         mem_req_addr,
  output logic [63:0]         mem_req_wdata
);

  // The output register holds its beat until the registered taken returns,
  // so a lane is granted only into an empty register or one that is being
  // emptied in this cycle.
  logic             free;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] upper;
  logic [LANES-1:0] candidates;

  assign free = !mem_req_valid || taken;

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
  logic        selected_write;
  logic [2:0]  selected_lane;
  logic [47:0] selected_addr;
  logic [63:0] selected_wdata;

  always_comb begin
    selected_write = 1'b0;
    selected_lane = '0;
    selected_addr = '0;
    selected_wdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_write |= grant[lane] & request_write[lane];
      selected_lane |= {3{grant[lane]}} & 3'(lane);
      selected_addr |= {48{grant[lane]}} & request_addr[48*lane +: 48];
      selected_wdata |= {64{grant[lane]}} & request_wdata[64*lane +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
    end else if (free) begin
      mem_req_valid <= grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      mem_req_write <= selected_write;
      mem_req_lane <= selected_lane;
      mem_req_addr <= selected_addr;
      mem_req_wdata <= selected_wdata;
    end
  end

endmodule
