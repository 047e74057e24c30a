module fetch_unit #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   req_valid,
  input  logic [5:0]   req_lane,
  input  logic [11:0]  req_row,

  input  logic         first_valid,
  input  logic         first_odd,
  input  logic [2:0]   first_lane,
  input  logic [5:0]   first_row,

  output logic [1:0]   rsp_valid,
  output logic [2:0]   rsp_lane,
  output logic [5:0]   rsp_row,
  output logic [255:0] rsp_data,

  input  logic         fetch_hold,

  input  logic         load_request,
  input  logic         load_write,
  input  logic [8:0]   load_address,
  input  logic [31:0]  load_wdata,
  output logic         load_done,
  output logic [31:0]  load_rdata,

  input  logic         code_read_block,
  input  logic         code_load_hold,
  input  logic         code_mask,
  input  logic         bist_run,
  input  logic         bist_continuous,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [7:0]   bist_fail_address
);

  localparam int ENTRIES = 2 * LANES;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_READ,
    LOAD_CAPTURE,
    LOAD_HOLD,
    LOAD_MERGE,
    LOAD_MERGE_LATE
  } load_state_t;

  logic [ENTRIES-1:0]     pending_valid;
  logic [5:0]             pending_row [ENTRIES];
  logic [INDEX_WIDTH-1:0] last_grant;

  load_state_t load_state;
  logic        load_write_q;
  logic [8:0]  load_address_q;
  logic [31:0] load_wdata_q;
  logic        load_done_q;
  logic [31:0] load_rdata_q;

  logic         read_valid_q;
  logic         read_to_tile_q;
  logic         read_odd_q;
  logic [2:0]   read_lane_q;
  logic [5:0]   read_row_q;
  logic [1:0]   rsp_valid_q;
  logic [2:0]   rsp_lane_q;
  logic [5:0]   rsp_row_q;
  logic [255:0] rsp_data_q;

  logic         engine_owns;
  logic         code_stale;
  logic         load_blocked;
  logic         load_waits;
  logic         load_owns_slot;
  logic         load_read;
  logic         load_write_now;
  logic         lane_read;
  logic         sram_read;
  logic         sram_ce;
  logic         sram_read_block;
  logic         sram_data_block;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wd;
  logic [255:0] sram_rd;

  logic [ENTRIES-1:0]     lane_request;
  logic [ENTRIES-1:0]     request_above;
  logic [ENTRIES-1:0]     request_pick;
  logic                   grant_found;
  logic [INDEX_WIDTH-1:0] grant_index;
  logic                   grant_odd;
  logic [2:0]             grant_lane;
  logic [5:0]             grant_row;

  assign engine_owns = bist_run || bist_busy;
  // A write is refused while code reads are blocked as its access starts, so
  // a write load that reaches a copy is carried out in every copy: it reads
  // and merges its own row even if the block rises meanwhile. It waits only
  // while test_mode changes, and the forced reset that follows ends it
  // unanswered. A read blocked by code reads is answered 0. A load blocked by
  // a BIST run on this copy ends without writing, as the run leaves the copy
  // all zero.
  assign load_blocked = engine_owns || (load_write_q ? code_load_hold : code_read_block);
  assign load_waits = load_write_q && code_load_hold;

  // slot owners in priority order
  assign load_owns_slot = (load_state == LOAD_READ) || (load_state == LOAD_HOLD) || (load_state == LOAD_MERGE) || (load_state == LOAD_MERGE_LATE);
  assign load_read = (load_state == LOAD_READ) && !first_valid && !load_blocked;
  assign load_write_now = ((load_state == LOAD_MERGE) || (load_state == LOAD_MERGE_LATE)) && !first_valid && !load_blocked;
  assign lane_read = grant_found && !first_valid && !load_owns_slot;
  assign sram_read = first_valid || load_read || lane_read;

  // After a BIST run the copy is all zero, but fetch_hold rises only a few
  // cycles after the engine lets go. Lane requests wait over that gap, so
  // that no lane runs a row of zeros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_stale <= 1'b0;
    end else if (engine_owns) begin
      code_stale <= 1'b1;
    end else if (fetch_hold) begin
      code_stale <= 1'b0;
    end
  end

  // lane requests, round robin from the entry after the last grant
  assign lane_request = pending_valid & {ENTRIES{!fetch_hold && !engine_owns && !code_stale && !code_read_block}};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      request_above[i] = lane_request[i] && (INDEX_WIDTH'(i) > last_grant);
    end
  end

  assign request_pick = (request_above != '0) ? request_above : lane_request;

  always_comb begin
    grant_found = 1'b0;
    grant_index = '0;
    grant_odd = 1'b0;
    grant_lane = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (request_pick[i]) begin
        grant_found = 1'b1;
        grant_index = INDEX_WIDTH'(i);
        grant_odd = (i >= LANES);
        grant_lane = 3'(i % LANES);
      end
    end
  end

  assign grant_row = pending_row[grant_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      last_grant <= '0;
    end else begin
      if (lane_read) begin
        pending_valid[grant_index] <= 1'b0;
        last_grant <= grant_index;
      end
      for (int tile = 0; tile < 2; tile++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (req_valid[tile] && (req_lane[3*tile +: 3] == 3'(lane))) begin
            pending_valid[tile*LANES + lane] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (req_valid[tile] && (req_lane[3*tile +: 3] == 3'(lane))) begin
          pending_row[tile*LANES + lane] <= req_row[6*tile +: 6];
        end
      end
    end
  end

  // microcode word loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_done_q <= 1'b0;
    end else begin
      load_done_q <= 1'b0;
      case (load_state)
        LOAD_IDLE: begin
          if (load_request) begin
            load_state <= LOAD_READ;
          end
        end
        LOAD_READ: begin
          if (load_blocked && !load_waits) begin
            load_state <= LOAD_IDLE;
            load_done_q <= 1'b1;
          end else if (!first_valid && !load_blocked) begin
            load_state <= load_write_q ? LOAD_HOLD : LOAD_CAPTURE;
          end
        end
        LOAD_CAPTURE: begin
          load_state <= LOAD_IDLE;
          load_done_q <= 1'b1;
        end
        // the row read while test_mode changed is zero, so it is read again
        LOAD_HOLD: begin
          load_state <= load_waits ? LOAD_READ : LOAD_MERGE;
        end
        LOAD_MERGE: begin
          if ((first_valid && !load_blocked) || load_waits) begin
            load_state <= load_waits ? LOAD_READ : LOAD_MERGE_LATE;
          end else begin
            load_state <= LOAD_IDLE;
            load_done_q <= 1'b1;
          end
        end
        LOAD_MERGE_LATE: begin
          // a first-row read in both merge cycles breaks the dispatch
          // cadence; the row is read again
          if ((first_valid && !load_blocked) || load_waits) begin
            load_state <= LOAD_READ;
          end else begin
            load_state <= LOAD_IDLE;
            load_done_q <= 1'b1;
          end
        end
        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_state == LOAD_IDLE && load_request) begin
      load_write_q <= load_write;
      load_address_q <= load_address;
      load_wdata_q <= load_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_rdata_q <= '0;
    end else if (load_state == LOAD_CAPTURE) begin
      load_rdata_q <= sram_rd[32*load_address_q[2:0] +: 32];
    end else if (load_state == LOAD_READ && load_blocked && !load_waits) begin
      load_rdata_q <= '0;
    end
  end

  // The row is merged from the fetch register, which holds it two cycles
  // after the read. Only a first-row read may use the cycle after the read,
  // so with one first-row read in two cycles one of the next two is free.
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      if (load_address_q[2:0] == 3'(word)) begin
        sram_wd[32*word +: 32] = load_wdata_q;
      end else begin
        sram_wd[32*word +: 32] = rsp_data_q[32*word +: 32];
      end
    end
  end

  // microcode copy
  assign sram_ce = sram_read || load_write_now;
  // While code reads are blocked the copy reads and passes on only the row
  // of a write load: the macro is read in its read cycle, and the row is
  // passed to the fetch register in the next two cycles (the macro output
  // holds it, since no other read is made meanwhile).
  assign sram_read_block = code_read_block && !(load_write_q && load_read);
  assign sram_data_block = code_read_block && !(load_write_q && ((load_state == LOAD_HOLD) || (load_state == LOAD_MERGE)));

  always_comb begin
    if (first_valid) begin
      sram_addr = first_row;
    end else if (load_owns_slot) begin
      sram_addr = load_address_q[8:3];
    end else begin
      sram_addr = grant_row;
    end
  end

  sram_64x256 u_sram (
    .clk               (clk),
    .rst_n             (rst_n),
    .ce                (sram_ce),
    .we                (load_write_now),
    .addr              (sram_addr),
    .wd                (sram_wd),
    .rd                (sram_rd),
    .read_block        (sram_read_block),
    .data_block        (sram_data_block),
    .bist_run          (bist_run),
    .bist_continuous   (bist_continuous),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_address (bist_fail_address)
  );

  // fetch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_to_tile_q <= 1'b0;
      rsp_valid_q <= '0;
    end else begin
      read_valid_q <= sram_read;
      read_to_tile_q <= first_valid || lane_read;
      rsp_valid_q[0] <= read_valid_q && read_to_tile_q && !read_odd_q;
      rsp_valid_q[1] <= read_valid_q && read_to_tile_q && read_odd_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read) begin
      read_odd_q <= first_valid ? first_odd : grant_odd;
      read_lane_q <= first_valid ? first_lane : grant_lane;
      read_row_q <= sram_addr;
    end
    if (read_valid_q) begin
      rsp_lane_q <= read_lane_q;
      rsp_row_q <= read_row_q;
    end
    rsp_data_q <= sram_rd;
  end

  // code-holding registers read as zero while code is masked
  assign rsp_valid = rsp_valid_q;
  assign rsp_lane = rsp_lane_q;
  assign rsp_row = rsp_row_q;
  assign rsp_data = rsp_data_q & {256{!code_mask}};
  assign load_done = load_done_q;
  assign load_rdata = load_rdata_q & {32{!code_mask}};

endmodule
