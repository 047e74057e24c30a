module mem_port #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_reset_n,
  input  logic         mem_drain,

  input  logic         chain_valid,
  output logic         chain_ready,
  input  logic         chain_write,
  input  logic [5:0]   chain_tag,
  input  logic [47:3]  chain_addr,
  input  logic [63:0]  chain_wdata,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [47:0]  mem_req_addr,
  output logic [127:0] mem_req_wdata,
  output logic [15:0]  mem_req_wstrb,
  output logic [7:0]   mem_req_tag,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [127:0] mem_rsp_data,
  input  logic [7:0]   mem_rsp_tag,

  output logic         rsp_valid,
  output logic [2:0]   rsp_tile,
  output logic [2:0]   rsp_lane,
  output logic [127:0] rsp_data
);

  localparam int WIDTH = 1 + 6 + 45 + 64 + 2;

  logic             admit;
  logic             main_advance;
  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic             spare_next;
  logic [WIDTH-1:0] spare_data;
  logic             chain_ready_q;
  logic             strobe_low;
  logic             strobe_high;
  logic [WIDTH-1:0] request_data;

  logic         request_write;
  logic [5:0]   request_tag;
  logic [47:3]  request_addr;
  logic [63:0]  request_wdata;
  logic         request_strobe_high;
  logic         request_strobe_low;

  logic         rsp_taken_q;
  logic [7:0]   rsp_tag_q;
  logic [127:0] rsp_data_q;

  // request path
  // The chain ready is a register, so a spare entry takes the beat that
  // arrives in the cycle after the port register fills. Nothing enters
  // during the drain window.
  assign chain_ready = chain_ready_q;
  assign admit = chain_valid && chain_ready_q;
  assign main_advance = !main_valid || mem_req_ready;
  assign spare_next = !main_advance && (spare_valid || admit);
  assign strobe_low = chain_write && !chain_addr[3];
  assign strobe_high = chain_write && chain_addr[3];
  assign request_data = {chain_write, chain_tag, chain_addr, chain_wdata, strobe_high, strobe_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      chain_ready_q <= 1'b0;
    end else begin
      if (main_advance) begin
        main_valid <= spare_valid || admit;
      end
      spare_valid <= spare_next;
      chain_ready_q <= !spare_next && !mem_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (main_advance && (spare_valid || admit)) begin
      main_data <= spare_valid ? spare_data : request_data;
    end
    if (admit && !main_advance) begin
      spare_data <= request_data;
    end
  end

  assign mem_req_valid = main_valid;
  assign {request_write, request_tag, request_addr, request_wdata, request_strobe_high, request_strobe_low} = main_data;

  assign mem_req_write = request_write;
  assign mem_req_addr = {request_addr, 3'b000};
  assign mem_req_wdata = {request_wdata, request_wdata};
  assign mem_req_wstrb = {{8{request_strobe_high}}, {8{request_strobe_low}}};
  assign mem_req_tag = {2'b00, request_tag};

  // mem_rsp_ready registers the core_rst_n pin, because the reset pipeline is
  // too slow for the port rule and a path from pin to pin has no room within
  // the port budgets. A response taken while the input register is still in
  // reset is dropped with the drain window.
  always_ff @(posedge clk) begin
    mem_rsp_ready <= pin_reset_n;
  end

  // response input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_taken_q <= 1'b0;
    end else begin
      rsp_taken_q <= mem_rsp_valid && mem_rsp_ready && !mem_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rsp_valid) begin
      rsp_tag_q <= mem_rsp_tag;
      rsp_data_q <= mem_rsp_data;
    end
  end

  // tags that name no lane are dropped here
  assign rsp_valid = rsp_taken_q && (rsp_tag_q[7:6] == 2'b00) && (32'(rsp_tag_q[2:0]) < LANES);
  assign rsp_tile = rsp_tag_q[5:3];
  assign rsp_lane = rsp_tag_q[2:0];
  assign rsp_data = rsp_data_q;

endmodule
