module dispatch_top
  import amdu_pkg::LANES;
(
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         tck,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         tck_rst_n,
  input  logic [63:0]  lock_key,

  input  logic [255:0] msg_in_tdata,
  input  logic         msg_in_tvalid,
  output logic         msg_in_tready,
  input  logic         msg_in_tlast,

  output logic [255:0] reply_out_tdata,
  output logic         reply_out_tvalid,
  input  logic         reply_out_tready,
  output logic         reply_out_tlast,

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

  input  logic [511:0] nbr_in_data,
  input  logic         nbr_in_valid,
  output logic [511:0] nbr_out_data,
  output logic         nbr_out_valid,

  input  logic [15:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [15:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  input  logic         ijtag_select,
  input  logic         ijtag_capture,
  input  logic         ijtag_shift,
  input  logic         ijtag_update,
  input  logic         ijtag_si,
  output logic         ijtag_so,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains are stitched by scan insertion in the flow
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // test and reset control
  logic        core_reset_n;
  logic        lsib_open_tck;
  logic [10:0] bist_run_tck;
  logic [10:0] bist_continuous_tck;
  logic [10:0] bist_run;
  logic [10:0] bist_continuous;
  logic [10:0] bist_busy;
  logic [10:0] bist_done;
  logic [10:0] bist_fail;
  logic [87:0] bist_fail_address;
  logic        clear_request;
  logic        accept_enable;
  logic        mem_drain;
  logic        init_busy;
  logic        bist_active;
  logic        tables_invalidate;
  logic        code_read_block;
  logic        code_load_hold;
  logic        code_mask;
  logic        scan_en_internal;

  // dispatch
  logic               dispatch_tready;
  logic               clear_busy;
  logic               queue_empty;
  logic               lock_none_held;
  logic               lanes_idle;
  logic [7:0]         issue_valid;
  logic [2:0]         issue_lane;
  logic [8:0]         issue_start;
  logic [9:0]         issue_length;
  logic [255:0]       issue_payload;
  logic [3:0]         first_fetch_valid;
  logic               first_fetch_odd;
  logic [2:0]         first_fetch_lane;
  logic [5:0]         first_fetch_row;
  logic [8*LANES-1:0] done;
  logic [8*LANES-1:0] done_error;

  // registers and table access
  logic        op_request;
  logic        op_write;
  logic [15:0] op_address;
  logic [31:0] op_wdata;
  logic        op_acknowledge;
  logic [31:0] op_rdata;
  logic        op_error;
  logic        count_message;
  logic        count_issue;
  logic        count_drop;
  logic        count_wait;
  logic        count_error;
  logic        count_reply;
  logic        control_enable;
  logic        control_tables_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // STATUS.reload_needed is read through the register map only
  logic        reload_needed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] exec_limit;
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;
  logic        load_request;
  logic        load_write;
  logic [8:0]  load_address;
  logic [31:0] load_wdata;
  logic [3:0]  load_done;
  logic [31:0] load_rdata [4];

  // tile pins
  logic         tile_fetch_req_valid [8];
  logic [2:0]   tile_fetch_req_lane [8];
  logic [5:0]   tile_fetch_req_row [8];
  logic         tile_mem_req_valid [8];
  logic         tile_mem_req_taken [8];
  logic         tile_mem_req_write [8];
  logic [2:0]   tile_mem_req_lane [8];
  /* verilator lint_off UNUSEDSIGNAL */
  // address bits 2:0 are zero by the lane instruction set
  logic [47:0]  tile_mem_req_addr [8];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  tile_mem_req_wdata [8];
  logic         tile_reply_valid [8];
  logic         tile_reply_taken [8];
  logic [255:0] tile_reply_data [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   tile_scan_out [8];
  /* verilator lint_on UNUSEDSIGNAL */

  // microcode copies
  logic [1:0]   fetch_rsp_valid [4];
  logic [2:0]   fetch_rsp_lane [4];
  logic [5:0]   fetch_rsp_row [4];
  logic [255:0] fetch_rsp_data [4];

  // memory chain, index c is the input of column c
  logic         mem_chain_valid [5];
  logic         mem_chain_ready [5];
  logic         mem_chain_higher [5];
  logic         mem_chain_write [5];
  logic [5:0]   mem_chain_tag [5];
  logic [47:3]  mem_chain_addr [5];
  logic [63:0]  mem_chain_wdata [5];
  logic         mem_return_valid;
  logic [2:0]   mem_return_tile;
  logic [2:0]   mem_return_lane;
  logic [127:0] mem_return_data;
  logic         mem_rsp_north_valid [4];
  logic         mem_rsp_south_valid [4];
  logic [2:0]   mem_rsp_lane [4];
  logic [127:0] mem_rsp_column_data [4];

  // reply chain
  logic         reply_chain_valid [5];
  logic         reply_chain_ready [5];
  logic         reply_chain_higher [5];
  logic [255:0] reply_chain_data [5];
  logic [3:0]   reply_stage_empty;
  logic         reply_empty;

  // neighbor bus
  logic         nbr_middle_valid;
  logic [511:0] nbr_middle_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // the trap state is read through the network itself
  logic         trap_tck;
  /* verilator lint_on UNUSEDSIGNAL */

  // bist status of every engine, index as in test_ctrl
  logic [5:0]  dispatch_bist_busy;
  logic [5:0]  dispatch_bist_done;
  logic [5:0]  dispatch_bist_fail;
  logic [47:0] dispatch_bist_fail_address;
  logic [3:0]  fetch_bist_busy;
  logic [3:0]  fetch_bist_done;
  logic [3:0]  fetch_bist_fail;
  logic [7:0]  fetch_bist_fail_address [4];
  logic        reply_bist_busy;
  logic        reply_bist_done;
  logic        reply_bist_fail;
  logic [7:0]  reply_bist_fail_address;

  // The readies of msg_in and AXI4-Lite fall at the first edge that samples
  // core_rst_n low, while the internal reset takes two more cycles to arrive.
  // A beat taken inside in those cycles is cleared by that reset.
  logic core_in_reset;
  logic core_reset_seen;
  logic core_pin_reset_n;
  logic test_reset;
  logic test_reset_seen;

  always_ff @(posedge core_clk) begin
    core_pin_reset_n <= core_rst_n;
  end

  assign msg_in_tready = dispatch_tready && core_pin_reset_n;

  // The internal reset is retimed to ctl_clk, so that the AXI4-Lite readies
  // rise only at a ctl_clk edge.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= !core_reset_n;
    end
  end

  assign core_in_reset = !core_rst_n || core_reset_seen;

  // the forced reset of a test_mode change, retimed to ctl_clk
  always_ff @(posedge ctl_clk) begin
    test_reset_seen <= test_reset;
  end

  assign bist_busy = {reply_bist_busy, fetch_bist_busy, dispatch_bist_busy};
  assign bist_done = {reply_bist_done, fetch_bist_done, dispatch_bist_done};
  assign bist_fail = {reply_bist_fail, fetch_bist_fail, dispatch_bist_fail};
  assign bist_fail_address = {reply_bist_fail_address, fetch_bist_fail_address[3], fetch_bist_fail_address[2],
                              fetch_bist_fail_address[1], fetch_bist_fail_address[0], dispatch_bist_fail_address};

  test_ctrl u_test_ctrl (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .lsib_open_tck        (lsib_open_tck),
    .bist_run_tck         (bist_run_tck),
    .bist_continuous_tck  (bist_continuous_tck),
    .queue_empty          (queue_empty),
    .lock_none_held       (lock_none_held),
    .reply_empty          (reply_empty),
    .clear_busy           (clear_busy),
    .control_enable       (control_enable),
    .control_tables_valid (control_tables_valid),
    .core_reset_n         (core_reset_n),
    .test_reset           (test_reset),
    .bist_run             (bist_run),
    .bist_continuous      (bist_continuous),
    .bist_busy            (bist_busy),
    .clear_request        (clear_request),
    .accept_enable        (accept_enable),
    .mem_drain            (mem_drain),
    .init_busy            (init_busy),
    .bist_active          (bist_active),
    .tables_invalidate    (tables_invalidate),
    .code_read_block      (code_read_block),
    .code_load_hold       (code_load_hold),
    .code_mask            (code_mask),
    .scan_en_internal     (scan_en_internal)
  );

  ijtag_network u_ijtag_network (
    .tck                 (tck),
    .tck_rst_n           (tck_rst_n),
    .core_rst_n          (core_rst_n),
    .ijtag_select        (ijtag_select),
    .ijtag_capture       (ijtag_capture),
    .ijtag_shift         (ijtag_shift),
    .ijtag_update        (ijtag_update),
    .ijtag_si            (ijtag_si),
    .ijtag_so            (ijtag_so),
    .lock_key            (lock_key),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_fail_address   (bist_fail_address),
    .bist_run_tck        (bist_run_tck),
    .bist_continuous_tck (bist_continuous_tck),
    .lsib_open_tck       (lsib_open_tck),
    .trap_tck            (trap_tck)
  );

  ctl_axil u_ctl_axil (
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .test_reset     (test_reset_seen),
    .core_in_reset  (core_in_reset),
    .axil_awaddr    (axil_awaddr),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_araddr    (axil_araddr),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .op_request     (op_request),
    .op_write       (op_write),
    .op_address     (op_address),
    .op_wdata       (op_wdata),
    .op_acknowledge (op_acknowledge),
    .op_rdata       (op_rdata),
    .op_error       (op_error)
  );

  core_regs #(
    .LANES (LANES)
  ) u_core_regs (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .op_request           (op_request),
    .op_write             (op_write),
    .op_address           (op_address),
    .op_wdata             (op_wdata),
    .op_acknowledge       (op_acknowledge),
    .op_rdata             (op_rdata),
    .op_error             (op_error),
    .count_message        (count_message),
    .count_issue          (count_issue),
    .count_drop           (count_drop),
    .count_wait           (count_wait),
    .count_error          (count_error),
    .count_reply          (count_reply),
    .accepting            (accept_enable),
    .init_busy            (init_busy),
    .bist_active          (bist_active),
    .idle                 (queue_empty && lanes_idle),
    .tables_invalidate    (tables_invalidate),
    .code_read_block      (code_read_block),
    .control_enable       (control_enable),
    .control_tables_valid (control_tables_valid),
    .reload_needed        (reload_needed),
    .exec_limit           (exec_limit),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_address        (table_address),
    .table_wdata          (table_wdata),
    .table_done           (table_done),
    .table_rdata          (table_rdata),
    .load_request         (load_request),
    .load_write           (load_write),
    .load_address         (load_address),
    .load_wdata           (load_wdata),
    .load_done            (load_done),
    .load_rdata           (load_rdata[0])
  );

  msg_dispatch #(
    .LANES (LANES)
  ) u_msg_dispatch (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .msg_in_tdata      (msg_in_tdata),
    .msg_in_tvalid     (msg_in_tvalid),
    .msg_in_tready     (dispatch_tready),
    .msg_in_tlast      (msg_in_tlast),
    .accept_enable     (accept_enable),
    .clear_request     (clear_request),
    .clear_busy        (clear_busy),
    .queue_empty       (queue_empty),
    .lock_none_held    (lock_none_held),
    .lanes_idle        (lanes_idle),
    .issue_valid       (issue_valid),
    .issue_lane        (issue_lane),
    .issue_start       (issue_start),
    .issue_length      (issue_length),
    .issue_payload     (issue_payload),
    .first_fetch_valid (first_fetch_valid),
    .first_fetch_odd   (first_fetch_odd),
    .first_fetch_lane  (first_fetch_lane),
    .first_fetch_row   (first_fetch_row),
    .done              (done),
    .done_error        (done_error),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata),
    .code_read_block   (code_read_block),
    .count_message     (count_message),
    .count_issue       (count_issue),
    .count_drop        (count_drop),
    .count_wait        (count_wait),
    .count_error       (count_error),
    .bist_run          (bist_run[5:0]),
    .bist_continuous   (bist_continuous[5:0]),
    .bist_busy         (dispatch_bist_busy),
    .bist_done         (dispatch_bist_done),
    .bist_fail         (dispatch_bist_fail),
    .bist_fail_address (dispatch_bist_fail_address)
  );

  // microcode copy k serves tiles 2k (north) and 2k+1 (south)
  fetch_unit #(
    .LANES (LANES)
  ) u_fetch_0 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .req_valid         ({tile_fetch_req_valid[1], tile_fetch_req_valid[0]}),
    .req_lane          ({tile_fetch_req_lane[1], tile_fetch_req_lane[0]}),
    .req_row           ({tile_fetch_req_row[1], tile_fetch_req_row[0]}),
    .first_valid       (first_fetch_valid[0]),
    .first_odd         (first_fetch_odd),
    .first_lane        (first_fetch_lane),
    .first_row         (first_fetch_row),
    .rsp_valid         (fetch_rsp_valid[0]),
    .rsp_lane          (fetch_rsp_lane[0]),
    .rsp_row           (fetch_rsp_row[0]),
    .rsp_data          (fetch_rsp_data[0]),
    .fetch_hold        (!control_tables_valid),
    .load_request      (load_request),
    .load_write        (load_write),
    .load_address      (load_address),
    .load_wdata        (load_wdata),
    .load_done         (load_done[0]),
    .load_rdata        (load_rdata[0]),
    .code_read_block   (code_read_block),
    .code_load_hold    (code_load_hold),
    .code_mask         (code_mask),
    .bist_run          (bist_run[6]),
    .bist_continuous   (bist_continuous[6]),
    .bist_busy         (fetch_bist_busy[0]),
    .bist_done         (fetch_bist_done[0]),
    .bist_fail         (fetch_bist_fail[0]),
    .bist_fail_address (fetch_bist_fail_address[0])
  );

  fetch_unit #(
    .LANES (LANES)
  ) u_fetch_1 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .req_valid         ({tile_fetch_req_valid[3], tile_fetch_req_valid[2]}),
    .req_lane          ({tile_fetch_req_lane[3], tile_fetch_req_lane[2]}),
    .req_row           ({tile_fetch_req_row[3], tile_fetch_req_row[2]}),
    .first_valid       (first_fetch_valid[1]),
    .first_odd         (first_fetch_odd),
    .first_lane        (first_fetch_lane),
    .first_row         (first_fetch_row),
    .rsp_valid         (fetch_rsp_valid[1]),
    .rsp_lane          (fetch_rsp_lane[1]),
    .rsp_row           (fetch_rsp_row[1]),
    .rsp_data          (fetch_rsp_data[1]),
    .fetch_hold        (!control_tables_valid),
    .load_request      (load_request),
    .load_write        (load_write),
    .load_address      (load_address),
    .load_wdata        (load_wdata),
    .load_done         (load_done[1]),
    .load_rdata        (load_rdata[1]),
    .code_read_block   (code_read_block),
    .code_load_hold    (code_load_hold),
    .code_mask         (code_mask),
    .bist_run          (bist_run[7]),
    .bist_continuous   (bist_continuous[7]),
    .bist_busy         (fetch_bist_busy[1]),
    .bist_done         (fetch_bist_done[1]),
    .bist_fail         (fetch_bist_fail[1]),
    .bist_fail_address (fetch_bist_fail_address[1])
  );

  fetch_unit #(
    .LANES (LANES)
  ) u_fetch_2 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .req_valid         ({tile_fetch_req_valid[5], tile_fetch_req_valid[4]}),
    .req_lane          ({tile_fetch_req_lane[5], tile_fetch_req_lane[4]}),
    .req_row           ({tile_fetch_req_row[5], tile_fetch_req_row[4]}),
    .first_valid       (first_fetch_valid[2]),
    .first_odd         (first_fetch_odd),
    .first_lane        (first_fetch_lane),
    .first_row         (first_fetch_row),
    .rsp_valid         (fetch_rsp_valid[2]),
    .rsp_lane          (fetch_rsp_lane[2]),
    .rsp_row           (fetch_rsp_row[2]),
    .rsp_data          (fetch_rsp_data[2]),
    .fetch_hold        (!control_tables_valid),
    .load_request      (load_request),
    .load_write        (load_write),
    .load_address      (load_address),
    .load_wdata        (load_wdata),
    .load_done         (load_done[2]),
    .load_rdata        (load_rdata[2]),
    .code_read_block   (code_read_block),
    .code_load_hold    (code_load_hold),
    .code_mask         (code_mask),
    .bist_run          (bist_run[8]),
    .bist_continuous   (bist_continuous[8]),
    .bist_busy         (fetch_bist_busy[2]),
    .bist_done         (fetch_bist_done[2]),
    .bist_fail         (fetch_bist_fail[2]),
    .bist_fail_address (fetch_bist_fail_address[2])
  );

  fetch_unit #(
    .LANES (LANES)
  ) u_fetch_3 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .req_valid         ({tile_fetch_req_valid[7], tile_fetch_req_valid[6]}),
    .req_lane          ({tile_fetch_req_lane[7], tile_fetch_req_lane[6]}),
    .req_row           ({tile_fetch_req_row[7], tile_fetch_req_row[6]}),
    .first_valid       (first_fetch_valid[3]),
    .first_odd         (first_fetch_odd),
    .first_lane        (first_fetch_lane),
    .first_row         (first_fetch_row),
    .rsp_valid         (fetch_rsp_valid[3]),
    .rsp_lane          (fetch_rsp_lane[3]),
    .rsp_row           (fetch_rsp_row[3]),
    .rsp_data          (fetch_rsp_data[3]),
    .fetch_hold        (!control_tables_valid),
    .load_request      (load_request),
    .load_write        (load_write),
    .load_address      (load_address),
    .load_wdata        (load_wdata),
    .load_done         (load_done[3]),
    .load_rdata        (load_rdata[3]),
    .code_read_block   (code_read_block),
    .code_load_hold    (code_load_hold),
    .code_mask         (code_mask),
    .bist_run          (bist_run[9]),
    .bist_continuous   (bist_continuous[9]),
    .bist_busy         (fetch_bist_busy[3]),
    .bist_done         (fetch_bist_done[3]),
    .bist_fail         (fetch_bist_fail[3]),
    .bist_fail_address (fetch_bist_fail_address[3])
  );

  // tiles
  dispatch_tile u_tile_0 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .exec_limit      (exec_limit),
    .issue_valid     (issue_valid[0]),
    .issue_lane      (issue_lane),
    .issue_start     (issue_start),
    .issue_length    (issue_length),
    .issue_payload   (issue_payload),
    .fetch_req_valid (tile_fetch_req_valid[0]),
    .fetch_req_lane  (tile_fetch_req_lane[0]),
    .fetch_req_row   (tile_fetch_req_row[0]),
    .fetch_rsp_valid (fetch_rsp_valid[0][0]),
    .fetch_rsp_lane  (fetch_rsp_lane[0]),
    .fetch_rsp_row   (fetch_rsp_row[0]),
    .fetch_rsp_data  (fetch_rsp_data[0]),
    .mem_req_valid   (tile_mem_req_valid[0]),
    .mem_req_taken   (tile_mem_req_taken[0]),
    .mem_req_write   (tile_mem_req_write[0]),
    .mem_req_lane    (tile_mem_req_lane[0]),
    .mem_req_addr    (tile_mem_req_addr[0]),
    .mem_req_wdata   (tile_mem_req_wdata[0]),
    .mem_rsp_valid   (mem_rsp_north_valid[0]),
    .mem_rsp_lane    (mem_rsp_lane[0]),
    .mem_rsp_data    (mem_rsp_column_data[0]),
    .reply_valid     (tile_reply_valid[0]),
    .reply_taken     (tile_reply_taken[0]),
    .reply_data      (tile_reply_data[0]),
    .done            (done[0*LANES +: LANES]),
    .done_error      (done_error[0*LANES +: LANES]),
    .test_mode       (test_mode),
    .scan_en         (scan_en_internal),
    .code_mask       (code_mask),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[0])
  );

  dispatch_tile u_tile_1 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .exec_limit      (exec_limit),
    .issue_valid     (issue_valid[1]),
    .issue_lane      (issue_lane),
    .issue_start     (issue_start),
    .issue_length    (issue_length),
    .issue_payload   (issue_payload),
    .fetch_req_valid (tile_fetch_req_valid[1]),
    .fetch_req_lane  (tile_fetch_req_lane[1]),
    .fetch_req_row   (tile_fetch_req_row[1]),
    .fetch_rsp_valid (fetch_rsp_valid[0][1]),
    .fetch_rsp_lane  (fetch_rsp_lane[0]),
    .fetch_rsp_row   (fetch_rsp_row[0]),
    .fetch_rsp_data  (fetch_rsp_data[0]),
    .mem_req_valid   (tile_mem_req_valid[1]),
    .mem_req_taken   (tile_mem_req_taken[1]),
    .mem_req_write   (tile_mem_req_write[1]),
    .mem_req_lane    (tile_mem_req_lane[1]),
    .mem_req_addr    (tile_mem_req_addr[1]),
    .mem_req_wdata   (tile_mem_req_wdata[1]),
    .mem_rsp_valid   (mem_rsp_south_valid[0]),
    .mem_rsp_lane    (mem_rsp_lane[0]),
    .mem_rsp_data    (mem_rsp_column_data[0]),
    .reply_valid     (tile_reply_valid[1]),
    .reply_taken     (tile_reply_taken[1]),
    .reply_data      (tile_reply_data[1]),
    .done            (done[1*LANES +: LANES]),
    .done_error      (done_error[1*LANES +: LANES]),
    .test_mode       (test_mode),
    .scan_en         (scan_en_internal),
    .code_mask       (code_mask),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[1])
  );

  dispatch_tile u_tile_2 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .exec_limit      (exec_limit),
    .issue_valid     (issue_valid[2]),
    .issue_lane      (issue_lane),
    .issue_start     (issue_start),
    .issue_length    (issue_length),
    .issue_payload   (issue_payload),
    .fetch_req_valid (tile_fetch_req_valid[2]),
    .fetch_req_lane  (tile_fetch_req_lane[2]),
    .fetch_req_row   (tile_fetch_req_row[2]),
    .fetch_rsp_valid (fetch_rsp_valid[1][0]),
    .fetch_rsp_lane  (fetch_rsp_lane[1]),
    .fetch_rsp_row   (fetch_rsp_row[1]),
    .fetch_rsp_data  (fetch_rsp_data[1]),
    .mem_req_valid   (tile_mem_req_valid[2]),
    .mem_req_taken   (tile_mem_req_taken[2]),
    .mem_req_write   (tile_mem_req_write[2]),
    .mem_req_lane    (tile_mem_req_lane[2]),
    .mem_req_addr    (tile_mem_req_addr[2]),
    .mem_req_wdata   (tile_mem_req_wdata[2]),
    .mem_rsp_valid   (mem_rsp_north_valid[1]),
    .mem_rsp_lane    (mem_rsp_lane[1]),
    .mem_rsp_data    (mem_rsp_column_data[1]),
    .reply_valid     (tile_reply_valid[2]),
    .reply_taken     (tile_reply_taken[2]),
    .reply_data      (tile_reply_data[2]),
    .done            (done[2*LANES +: LANES]),
    .done_error      (done_error[2*LANES +: LANES]),
    .test_mode       (test_mode),
    .scan_en         (scan_en_internal),
    .code_mask       (code_mask),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[2])
  );

  dispatch_tile u_tile_3 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .exec_limit      (exec_limit),
    .issue_valid     (issue_valid[3]),
    .issue_lane      (issue_lane),
    .issue_start     (issue_start),
    .issue_length    (issue_length),
    .issue_payload   (issue_payload),
    .fetch_req_valid (tile_fetch_req_valid[3]),
    .fetch_req_lane  (tile_fetch_req_lane[3]),
    .fetch_req_row   (tile_fetch_req_row[3]),
    .fetch_rsp_valid (fetch_rsp_valid[1][1]),
    .fetch_rsp_lane  (fetch_rsp_lane[1]),
    .fetch_rsp_row   (fetch_rsp_row[1]),
    .fetch_rsp_data  (fetch_rsp_data[1]),
    .mem_req_valid   (tile_mem_req_valid[3]),
    .mem_req_taken   (tile_mem_req_taken[3]),
    .mem_req_write   (tile_mem_req_write[3]),
    .mem_req_lane    (tile_mem_req_lane[3]),
    .mem_req_addr    (tile_mem_req_addr[3]),
    .mem_req_wdata   (tile_mem_req_wdata[3]),
    .mem_rsp_valid   (mem_rsp_south_valid[1]),
    .mem_rsp_lane    (mem_rsp_lane[1]),
    .mem_rsp_data    (mem_rsp_column_data[1]),
    .reply_valid     (tile_reply_valid[3]),
    .reply_taken     (tile_reply_taken[3]),
    .reply_data      (tile_reply_data[3]),
    .done            (done[3*LANES +: LANES]),
    .done_error      (done_error[3*LANES +: LANES]),
    .test_mode       (test_mode),
    .scan_en         (scan_en_internal),
    .code_mask       (code_mask),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[3])
  );

  dispatch_tile u_tile_4 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .exec_limit      (exec_limit),
    .issue_valid     (issue_valid[4]),
    .issue_lane      (issue_lane),
    .issue_start     (issue_start),
    .issue_length    (issue_length),
    .issue_payload   (issue_payload),
    .fetch_req_valid (tile_fetch_req_valid[4]),
    .fetch_req_lane  (tile_fetch_req_lane[4]),
    .fetch_req_row   (tile_fetch_req_row[4]),
    .fetch_rsp_valid (fetch_rsp_valid[2][0]),
    .fetch_rsp_lane  (fetch_rsp_lane[2]),
    .fetch_rsp_row   (fetch_rsp_row[2]),
    .fetch_rsp_data  (fetch_rsp_data[2]),
    .mem_req_valid   (tile_mem_req_valid[4]),
    .mem_req_taken   (tile_mem_req_taken[4]),
    .mem_req_write   (tile_mem_req_write[4]),
    .mem_req_lane    (tile_mem_req_lane[4]),
    .mem_req_addr    (tile_mem_req_addr[4]),
    .mem_req_wdata   (tile_mem_req_wdata[4]),
    .mem_rsp_valid   (mem_rsp_north_valid[2]),
    .mem_rsp_lane    (mem_rsp_lane[2]),
    .mem_rsp_data    (mem_rsp_column_data[2]),
    .reply_valid     (tile_reply_valid[4]),
    .reply_taken     (tile_reply_taken[4]),
    .reply_data      (tile_reply_data[4]),
    .done            (done[4*LANES +: LANES]),
    .done_error      (done_error[4*LANES +: LANES]),
    .test_mode       (test_mode),
    .scan_en         (scan_en_internal),
    .code_mask       (code_mask),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[4])
  );

  dispatch_tile u_tile_5 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .exec_limit      (exec_limit),
    .issue_valid     (issue_valid[5]),
    .issue_lane      (issue_lane),
    .issue_start     (issue_start),
    .issue_length    (issue_length),
    .issue_payload   (issue_payload),
    .fetch_req_valid (tile_fetch_req_valid[5]),
    .fetch_req_lane  (tile_fetch_req_lane[5]),
    .fetch_req_row   (tile_fetch_req_row[5]),
    .fetch_rsp_valid (fetch_rsp_valid[2][1]),
    .fetch_rsp_lane  (fetch_rsp_lane[2]),
    .fetch_rsp_row   (fetch_rsp_row[2]),
    .fetch_rsp_data  (fetch_rsp_data[2]),
    .mem_req_valid   (tile_mem_req_valid[5]),
    .mem_req_taken   (tile_mem_req_taken[5]),
    .mem_req_write   (tile_mem_req_write[5]),
    .mem_req_lane    (tile_mem_req_lane[5]),
    .mem_req_addr    (tile_mem_req_addr[5]),
    .mem_req_wdata   (tile_mem_req_wdata[5]),
    .mem_rsp_valid   (mem_rsp_south_valid[2]),
    .mem_rsp_lane    (mem_rsp_lane[2]),
    .mem_rsp_data    (mem_rsp_column_data[2]),
    .reply_valid     (tile_reply_valid[5]),
    .reply_taken     (tile_reply_taken[5]),
    .reply_data      (tile_reply_data[5]),
    .done            (done[5*LANES +: LANES]),
    .done_error      (done_error[5*LANES +: LANES]),
    .test_mode       (test_mode),
    .scan_en         (scan_en_internal),
    .code_mask       (code_mask),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[5])
  );

  dispatch_tile u_tile_6 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .exec_limit      (exec_limit),
    .issue_valid     (issue_valid[6]),
    .issue_lane      (issue_lane),
    .issue_start     (issue_start),
    .issue_length    (issue_length),
    .issue_payload   (issue_payload),
    .fetch_req_valid (tile_fetch_req_valid[6]),
    .fetch_req_lane  (tile_fetch_req_lane[6]),
    .fetch_req_row   (tile_fetch_req_row[6]),
    .fetch_rsp_valid (fetch_rsp_valid[3][0]),
    .fetch_rsp_lane  (fetch_rsp_lane[3]),
    .fetch_rsp_row   (fetch_rsp_row[3]),
    .fetch_rsp_data  (fetch_rsp_data[3]),
    .mem_req_valid   (tile_mem_req_valid[6]),
    .mem_req_taken   (tile_mem_req_taken[6]),
    .mem_req_write   (tile_mem_req_write[6]),
    .mem_req_lane    (tile_mem_req_lane[6]),
    .mem_req_addr    (tile_mem_req_addr[6]),
    .mem_req_wdata   (tile_mem_req_wdata[6]),
    .mem_rsp_valid   (mem_rsp_north_valid[3]),
    .mem_rsp_lane    (mem_rsp_lane[3]),
    .mem_rsp_data    (mem_rsp_column_data[3]),
    .reply_valid     (tile_reply_valid[6]),
    .reply_taken     (tile_reply_taken[6]),
    .reply_data      (tile_reply_data[6]),
    .done            (done[6*LANES +: LANES]),
    .done_error      (done_error[6*LANES +: LANES]),
    .test_mode       (test_mode),
    .scan_en         (scan_en_internal),
    .code_mask       (code_mask),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[6])
  );

  dispatch_tile u_tile_7 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .exec_limit      (exec_limit),
    .issue_valid     (issue_valid[7]),
    .issue_lane      (issue_lane),
    .issue_start     (issue_start),
    .issue_length    (issue_length),
    .issue_payload   (issue_payload),
    .fetch_req_valid (tile_fetch_req_valid[7]),
    .fetch_req_lane  (tile_fetch_req_lane[7]),
    .fetch_req_row   (tile_fetch_req_row[7]),
    .fetch_rsp_valid (fetch_rsp_valid[3][1]),
    .fetch_rsp_lane  (fetch_rsp_lane[3]),
    .fetch_rsp_row   (fetch_rsp_row[3]),
    .fetch_rsp_data  (fetch_rsp_data[3]),
    .mem_req_valid   (tile_mem_req_valid[7]),
    .mem_req_taken   (tile_mem_req_taken[7]),
    .mem_req_write   (tile_mem_req_write[7]),
    .mem_req_lane    (tile_mem_req_lane[7]),
    .mem_req_addr    (tile_mem_req_addr[7]),
    .mem_req_wdata   (tile_mem_req_wdata[7]),
    .mem_rsp_valid   (mem_rsp_south_valid[3]),
    .mem_rsp_lane    (mem_rsp_lane[3]),
    .mem_rsp_data    (mem_rsp_column_data[3]),
    .reply_valid     (tile_reply_valid[7]),
    .reply_taken     (tile_reply_taken[7]),
    .reply_data      (tile_reply_data[7]),
    .done            (done[7*LANES +: LANES]),
    .done_error      (done_error[7*LANES +: LANES]),
    .test_mode       (test_mode),
    .scan_en         (scan_en_internal),
    .code_mask       (code_mask),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[7])
  );

  // memory requests merge from column 0 eastward to the port
  assign mem_chain_valid[0] = 1'b0;
  assign mem_chain_higher[0] = 1'b0;
  assign mem_chain_write[0] = 1'b0;
  assign mem_chain_tag[0] = '0;
  assign mem_chain_addr[0] = '0;
  assign mem_chain_wdata[0] = '0;

  mem_chain_stage #(
    .COLUMN (0)
  ) u_mem_stage_0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .up_valid    (mem_chain_valid[0]),
    .up_ready    (mem_chain_ready[0]),
    .up_higher   (mem_chain_higher[0]),
    .up_write    (mem_chain_write[0]),
    .up_tag      (mem_chain_tag[0]),
    .up_addr     (mem_chain_addr[0]),
    .up_wdata    (mem_chain_wdata[0]),
    .north_valid (tile_mem_req_valid[0]),
    .north_taken (tile_mem_req_taken[0]),
    .north_write (tile_mem_req_write[0]),
    .north_lane  (tile_mem_req_lane[0]),
    .north_addr  (tile_mem_req_addr[0][47:3]),
    .north_wdata (tile_mem_req_wdata[0]),
    .south_valid (tile_mem_req_valid[1]),
    .south_taken (tile_mem_req_taken[1]),
    .south_write (tile_mem_req_write[1]),
    .south_lane  (tile_mem_req_lane[1]),
    .south_addr  (tile_mem_req_addr[1][47:3]),
    .south_wdata (tile_mem_req_wdata[1]),
    .down_valid  (mem_chain_valid[1]),
    .down_ready  (mem_chain_ready[1]),
    .down_higher (mem_chain_higher[1]),
    .down_write  (mem_chain_write[1]),
    .down_tag    (mem_chain_tag[1]),
    .down_addr   (mem_chain_addr[1]),
    .down_wdata  (mem_chain_wdata[1])
  );

  mem_chain_stage #(
    .COLUMN (1)
  ) u_mem_stage_1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .up_valid    (mem_chain_valid[1]),
    .up_ready    (mem_chain_ready[1]),
    .up_higher   (mem_chain_higher[1]),
    .up_write    (mem_chain_write[1]),
    .up_tag      (mem_chain_tag[1]),
    .up_addr     (mem_chain_addr[1]),
    .up_wdata    (mem_chain_wdata[1]),
    .north_valid (tile_mem_req_valid[2]),
    .north_taken (tile_mem_req_taken[2]),
    .north_write (tile_mem_req_write[2]),
    .north_lane  (tile_mem_req_lane[2]),
    .north_addr  (tile_mem_req_addr[2][47:3]),
    .north_wdata (tile_mem_req_wdata[2]),
    .south_valid (tile_mem_req_valid[3]),
    .south_taken (tile_mem_req_taken[3]),
    .south_write (tile_mem_req_write[3]),
    .south_lane  (tile_mem_req_lane[3]),
    .south_addr  (tile_mem_req_addr[3][47:3]),
    .south_wdata (tile_mem_req_wdata[3]),
    .down_valid  (mem_chain_valid[2]),
    .down_ready  (mem_chain_ready[2]),
    .down_higher (mem_chain_higher[2]),
    .down_write  (mem_chain_write[2]),
    .down_tag    (mem_chain_tag[2]),
    .down_addr   (mem_chain_addr[2]),
    .down_wdata  (mem_chain_wdata[2])
  );

  mem_chain_stage #(
    .COLUMN (2)
  ) u_mem_stage_2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .up_valid    (mem_chain_valid[2]),
    .up_ready    (mem_chain_ready[2]),
    .up_higher   (mem_chain_higher[2]),
    .up_write    (mem_chain_write[2]),
    .up_tag      (mem_chain_tag[2]),
    .up_addr     (mem_chain_addr[2]),
    .up_wdata    (mem_chain_wdata[2]),
    .north_valid (tile_mem_req_valid[4]),
    .north_taken (tile_mem_req_taken[4]),
    .north_write (tile_mem_req_write[4]),
    .north_lane  (tile_mem_req_lane[4]),
    .north_addr  (tile_mem_req_addr[4][47:3]),
    .north_wdata (tile_mem_req_wdata[4]),
    .south_valid (tile_mem_req_valid[5]),
    .south_taken (tile_mem_req_taken[5]),
    .south_write (tile_mem_req_write[5]),
    .south_lane  (tile_mem_req_lane[5]),
    .south_addr  (tile_mem_req_addr[5][47:3]),
    .south_wdata (tile_mem_req_wdata[5]),
    .down_valid  (mem_chain_valid[3]),
    .down_ready  (mem_chain_ready[3]),
    .down_higher (mem_chain_higher[3]),
    .down_write  (mem_chain_write[3]),
    .down_tag    (mem_chain_tag[3]),
    .down_addr   (mem_chain_addr[3]),
    .down_wdata  (mem_chain_wdata[3])
  );

  mem_chain_stage #(
    .COLUMN (3)
  ) u_mem_stage_3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .up_valid    (mem_chain_valid[3]),
    .up_ready    (mem_chain_ready[3]),
    .up_higher   (mem_chain_higher[3]),
    .up_write    (mem_chain_write[3]),
    .up_tag      (mem_chain_tag[3]),
    .up_addr     (mem_chain_addr[3]),
    .up_wdata    (mem_chain_wdata[3]),
    .north_valid (tile_mem_req_valid[6]),
    .north_taken (tile_mem_req_taken[6]),
    .north_write (tile_mem_req_write[6]),
    .north_lane  (tile_mem_req_lane[6]),
    .north_addr  (tile_mem_req_addr[6][47:3]),
    .north_wdata (tile_mem_req_wdata[6]),
    .south_valid (tile_mem_req_valid[7]),
    .south_taken (tile_mem_req_taken[7]),
    .south_write (tile_mem_req_write[7]),
    .south_lane  (tile_mem_req_lane[7]),
    .south_addr  (tile_mem_req_addr[7][47:3]),
    .south_wdata (tile_mem_req_wdata[7]),
    .down_valid  (mem_chain_valid[4]),
    .down_ready  (mem_chain_ready[4]),
    .down_higher (mem_chain_higher[4]),
    .down_write  (mem_chain_write[4]),
    .down_tag    (mem_chain_tag[4]),
    .down_addr   (mem_chain_addr[4]),
    .down_wdata  (mem_chain_wdata[4])
  );

  /* verilator lint_off UNUSEDSIGNAL */
  // the input of column 0 is tied off, and the port needs no tile flag
  logic unused_mem_chain_ready;
  logic unused_mem_chain_higher;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_mem_chain_ready = mem_chain_ready[0];
  assign unused_mem_chain_higher = mem_chain_higher[4];

  mem_port #(
    .LANES (LANES)
  ) u_mem_port (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .pin_reset_n   (core_rst_n),
    .mem_drain     (mem_drain),
    .chain_valid   (mem_chain_valid[4]),
    .chain_ready   (mem_chain_ready[4]),
    .chain_write   (mem_chain_write[4]),
    .chain_tag     (mem_chain_tag[4]),
    .chain_addr    (mem_chain_addr[4]),
    .chain_wdata   (mem_chain_wdata[4]),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_wstrb (mem_req_wstrb),
    .mem_req_tag   (mem_req_tag),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_tag   (mem_rsp_tag),
    .rsp_valid     (mem_return_valid),
    .rsp_tile      (mem_return_tile),
    .rsp_lane      (mem_return_lane),
    .rsp_data      (mem_return_data)
  );

  // responses go to every column in one cycle

  mem_rsp_stage #(
    .COLUMN (0)
  ) u_mem_rsp_0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .in_valid    (mem_return_valid),
    .in_tile     (mem_return_tile),
    .in_lane     (mem_return_lane),
    .in_data     (mem_return_data),
    .north_valid (mem_rsp_north_valid[0]),
    .south_valid (mem_rsp_south_valid[0]),
    .lane        (mem_rsp_lane[0]),
    .data        (mem_rsp_column_data[0])
  );

  mem_rsp_stage #(
    .COLUMN (1)
  ) u_mem_rsp_1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .in_valid    (mem_return_valid),
    .in_tile     (mem_return_tile),
    .in_lane     (mem_return_lane),
    .in_data     (mem_return_data),
    .north_valid (mem_rsp_north_valid[1]),
    .south_valid (mem_rsp_south_valid[1]),
    .lane        (mem_rsp_lane[1]),
    .data        (mem_rsp_column_data[1])
  );

  mem_rsp_stage #(
    .COLUMN (2)
  ) u_mem_rsp_2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .in_valid    (mem_return_valid),
    .in_tile     (mem_return_tile),
    .in_lane     (mem_return_lane),
    .in_data     (mem_return_data),
    .north_valid (mem_rsp_north_valid[2]),
    .south_valid (mem_rsp_south_valid[2]),
    .lane        (mem_rsp_lane[2]),
    .data        (mem_rsp_column_data[2])
  );

  mem_rsp_stage #(
    .COLUMN (3)
  ) u_mem_rsp_3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .in_valid    (mem_return_valid),
    .in_tile     (mem_return_tile),
    .in_lane     (mem_return_lane),
    .in_data     (mem_return_data),
    .north_valid (mem_rsp_north_valid[3]),
    .south_valid (mem_rsp_south_valid[3]),
    .lane        (mem_rsp_lane[3]),
    .data        (mem_rsp_column_data[3])
  );

  // replies merge from column 0 eastward to the reply queue
  assign reply_chain_valid[0] = 1'b0;
  assign reply_chain_higher[0] = 1'b0;
  assign reply_chain_data[0] = '0;

  reply_chain_stage u_reply_stage_0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .up_valid    (reply_chain_valid[0]),
    .up_ready    (reply_chain_ready[0]),
    .up_higher   (reply_chain_higher[0]),
    .up_data     (reply_chain_data[0]),
    .north_valid (tile_reply_valid[0]),
    .north_taken (tile_reply_taken[0]),
    .north_data  (tile_reply_data[0]),
    .south_valid (tile_reply_valid[1]),
    .south_taken (tile_reply_taken[1]),
    .south_data  (tile_reply_data[1]),
    .down_valid  (reply_chain_valid[1]),
    .down_ready  (reply_chain_ready[1]),
    .down_higher (reply_chain_higher[1]),
    .down_data   (reply_chain_data[1]),
    .empty       (reply_stage_empty[0])
  );

  reply_chain_stage u_reply_stage_1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .up_valid    (reply_chain_valid[1]),
    .up_ready    (reply_chain_ready[1]),
    .up_higher   (reply_chain_higher[1]),
    .up_data     (reply_chain_data[1]),
    .north_valid (tile_reply_valid[2]),
    .north_taken (tile_reply_taken[2]),
    .north_data  (tile_reply_data[2]),
    .south_valid (tile_reply_valid[3]),
    .south_taken (tile_reply_taken[3]),
    .south_data  (tile_reply_data[3]),
    .down_valid  (reply_chain_valid[2]),
    .down_ready  (reply_chain_ready[2]),
    .down_higher (reply_chain_higher[2]),
    .down_data   (reply_chain_data[2]),
    .empty       (reply_stage_empty[1])
  );

  reply_chain_stage u_reply_stage_2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .up_valid    (reply_chain_valid[2]),
    .up_ready    (reply_chain_ready[2]),
    .up_higher   (reply_chain_higher[2]),
    .up_data     (reply_chain_data[2]),
    .north_valid (tile_reply_valid[4]),
    .north_taken (tile_reply_taken[4]),
    .north_data  (tile_reply_data[4]),
    .south_valid (tile_reply_valid[5]),
    .south_taken (tile_reply_taken[5]),
    .south_data  (tile_reply_data[5]),
    .down_valid  (reply_chain_valid[3]),
    .down_ready  (reply_chain_ready[3]),
    .down_higher (reply_chain_higher[3]),
    .down_data   (reply_chain_data[3]),
    .empty       (reply_stage_empty[2])
  );

  reply_chain_stage u_reply_stage_3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .up_valid    (reply_chain_valid[3]),
    .up_ready    (reply_chain_ready[3]),
    .up_higher   (reply_chain_higher[3]),
    .up_data     (reply_chain_data[3]),
    .north_valid (tile_reply_valid[6]),
    .north_taken (tile_reply_taken[6]),
    .north_data  (tile_reply_data[6]),
    .south_valid (tile_reply_valid[7]),
    .south_taken (tile_reply_taken[7]),
    .south_data  (tile_reply_data[7]),
    .down_valid  (reply_chain_valid[4]),
    .down_ready  (reply_chain_ready[4]),
    .down_higher (reply_chain_higher[4]),
    .down_data   (reply_chain_data[4]),
    .empty       (reply_stage_empty[3])
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_reply_chain_ready;
  logic unused_reply_chain_higher;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_reply_chain_ready = reply_chain_ready[0];
  assign unused_reply_chain_higher = reply_chain_higher[4];

  egress u_egress (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .chain_valid       (reply_chain_valid[4]),
    .chain_ready       (reply_chain_ready[4]),
    .chain_data        (reply_chain_data[4]),
    .chain_empty       (&reply_stage_empty),
    .reply_out_tdata   (reply_out_tdata),
    .reply_out_tvalid  (reply_out_tvalid),
    .reply_out_tready  (reply_out_tready),
    .reply_out_tlast   (reply_out_tlast),
    .reply_empty       (reply_empty),
    .count_reply       (count_reply),
    .bist_run          (bist_run[10]),
    .bist_continuous   (bist_continuous[10]),
    .bist_busy         (reply_bist_busy),
    .bist_done         (reply_bist_done),
    .bist_fail         (reply_bist_fail),
    .bist_fail_address (reply_bist_fail_address)
  );

  // neighbor bus, stage 1 near the west edge and stage 2 near the east
  nbr_stage u_nbr_stage_1 (
    .clk       (core_clk),
    .in_valid  (nbr_in_valid),
    .in_data   (nbr_in_data),
    .out_valid (nbr_middle_valid),
    .out_data  (nbr_middle_data)
  );

  nbr_stage u_nbr_stage_2 (
    .clk       (core_clk),
    .in_valid  (nbr_middle_valid),
    .in_data   (nbr_middle_data),
    .out_valid (nbr_out_valid),
    .out_data  (nbr_out_data)
  );

  assign scan_out = '0;

endmodule
