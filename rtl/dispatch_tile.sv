module dispatch_tile
  import amdu_pkg::LANES;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      exec_limit,
  input  logic             issue_valid,
  input  logic [2:0]       issue_lane,
  input  logic [8:0]       issue_start,
  input  logic [9:0]       issue_length,
  input  logic [255:0]     issue_payload,
  output logic             fetch_req_valid,
  output logic [2:0]       fetch_req_lane,
  output logic [5:0]       fetch_req_row,
  input  logic             fetch_rsp_valid,
  input  logic [2:0]       fetch_rsp_lane,
  input  logic [5:0]       fetch_rsp_row,
  input  logic [255:0]     fetch_rsp_data,
  output logic             mem_req_valid,
  input  logic             mem_req_taken,
  output logic             mem_req_write,
  output logic [2:0]       mem_req_lane,
  output logic [47:0]      mem_req_addr,
  output logic [63:0]      mem_req_wdata,
  input  logic             mem_rsp_valid,
  input  logic [2:0]       mem_rsp_lane,
  input  logic [127:0]     mem_rsp_data,
  output logic             reply_valid,
  input  logic             reply_taken,
  output logic [255:0]     reply_data,
  output logic [LANES-1:0] done,
  output logic [LANES-1:0] done_error,
  /* verilator lint_off UNUSEDSIGNAL */
  // test_mode and scan_in are used by the scan insertion of the flow
  input  logic             test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             scan_en,
  input  logic             code_mask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]       scan_out
);

  // boundary input registers
  logic         reset_n;
  logic [15:0]  exec_limit_q;
  logic         issue_valid_q;
  logic [2:0]   issue_lane_q;
  logic [8:0]   issue_start_q;
  logic [9:0]   issue_length_q;
  logic [255:0] issue_payload_q;
  logic         fetch_rsp_valid_q;
  logic [2:0]   fetch_rsp_lane_q;
  logic [5:0]   fetch_rsp_row_q;
  logic [255:0] fetch_rsp_data_q;
  logic         mem_req_taken_q;
  logic         mem_rsp_valid_q;
  logic [2:0]   mem_rsp_lane_q;
  logic [127:0] mem_rsp_data_q;
  logic         reply_taken_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid_q <= 1'b0;
      fetch_rsp_valid_q <= 1'b0;
      mem_req_taken_q <= 1'b0;
      mem_rsp_valid_q <= 1'b0;
      reply_taken_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
      fetch_rsp_valid_q <= fetch_rsp_valid;
      mem_req_taken_q <= mem_req_taken;
      mem_rsp_valid_q <= mem_rsp_valid;
      reply_taken_q <= reply_taken;
    end
  end

  always_ff @(posedge clk) begin
    exec_limit_q <= exec_limit;
    issue_lane_q <= issue_lane;
    issue_start_q <= issue_start;
    issue_length_q <= issue_length;
    issue_payload_q <= issue_payload;
    fetch_rsp_lane_q <= fetch_rsp_lane;
    fetch_rsp_row_q <= fetch_rsp_row;
    fetch_rsp_data_q <= fetch_rsp_data;
    mem_rsp_lane_q <= mem_rsp_lane;
    mem_rsp_data_q <= mem_rsp_data;
  end

  // code masking
  // the fetch register and the handler start and length hold table contents
  logic [255:0] fetch_data_visible;
  logic [8:0]   issue_start_visible;
  logic [9:0]   issue_length_visible;

  assign fetch_data_visible = fetch_rsp_data_q & {256{!code_mask}};
  assign issue_start_visible = issue_start_q & {9{!code_mask}};
  assign issue_length_visible = issue_length_q & {10{!code_mask}};

  // lanes
  logic [LANES-1:0]     fetch_request;
  logic [6*LANES-1:0]   fetch_request_row;
  logic [LANES-1:0]     fetch_grant;
  logic [LANES-1:0]     mem_request;
  logic [LANES-1:0]     mem_request_write;
  logic [48*LANES-1:0]  mem_request_addr;
  logic [64*LANES-1:0]  mem_request_wdata;
  logic [LANES-1:0]     mem_grant;
  logic [LANES-1:0]     reply_request;
  logic [LANES-1:0]     reply_request_high;
  logic [512*LANES-1:0] reply_request_data;
  logic [LANES-1:0]     reply_grant;
  logic [LANES-1:0]     lane_done;
  logic [LANES-1:0]     lane_done_error;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane u_lane (
      .clk               (clk),
      .rst_n             (reset_n),
      .scan_en           (scan_en),
      .code_mask         (code_mask),
      .exec_limit        (exec_limit_q),
      .issue             (issue_valid_q && issue_lane_q == 3'(lane)),
      .issue_start       (issue_start_visible),
      .issue_length      (issue_length_visible),
      .issue_payload     (issue_payload_q),
      .fetch_request     (fetch_request[lane]),
      .fetch_request_row (fetch_request_row[6*lane +: 6]),
      .fetch_grant       (fetch_grant[lane]),
      .fetch_valid       (fetch_rsp_valid_q && fetch_rsp_lane_q == 3'(lane)),
      .fetch_row         (fetch_rsp_row_q),
      .fetch_data        (fetch_data_visible),
      .mem_request       (mem_request[lane]),
      .mem_request_write (mem_request_write[lane]),
      .mem_request_addr  (mem_request_addr[48*lane +: 48]),
      .mem_request_wdata (mem_request_wdata[64*lane +: 64]),
      .mem_grant         (mem_grant[lane]),
      .mem_rsp_valid     (mem_rsp_valid_q && mem_rsp_lane_q == 3'(lane)),
      .mem_rsp_data      (mem_rsp_data_q),
      .reply_request     (reply_request[lane]),
      .reply_high        (reply_request_high[lane]),
      .reply_data        (reply_request_data[512*lane +: 512]),
      .reply_grant       (reply_grant[lane]),
      .done              (lane_done[lane]),
      .done_error        (lane_done_error[lane])
    );
  end

  // arbiters and boundary output registers
  tile_fetch_arb #(
    .LANES (LANES)
  ) u_fetch_arb (
    .clk             (clk),
    .rst_n           (reset_n),
    .request         (fetch_request),
    .request_row     (fetch_request_row),
    .grant           (fetch_grant),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_lane  (fetch_req_lane),
    .fetch_req_row   (fetch_req_row)
  );

  tile_mem_arb #(
    .LANES (LANES)
  ) u_mem_arb (
    .clk           (clk),
    .rst_n         (reset_n),
    .taken         (mem_req_taken_q),
    .request       (mem_request),
    .request_write (mem_request_write),
    .request_addr  (mem_request_addr),
    .request_wdata (mem_request_wdata),
    .grant         (mem_grant),
    .mem_req_valid (mem_req_valid),
    .mem_req_write (mem_req_write),
    .mem_req_lane  (mem_req_lane),
    .mem_req_addr  (mem_req_addr),
    .mem_req_wdata (mem_req_wdata)
  );

  tile_reply_arb #(
    .LANES (LANES)
  ) u_reply_arb (
    .clk          (clk),
    .rst_n        (reset_n),
    .taken        (reply_taken_q),
    .request      (reply_request),
    .request_high (reply_request_high),
    .request_data (reply_request_data),
    .grant        (reply_grant),
    .reply_valid  (reply_valid),
    .reply_data   (reply_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= '0;
      done_error <= '0;
    end else begin
      done <= lane_done;
      done_error <= lane_done_error;
    end
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
