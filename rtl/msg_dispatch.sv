module msg_dispatch
  import amdu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [255:0]       msg_in_tdata,
  input  logic               msg_in_tvalid,
  output logic               msg_in_tready,
  input  logic               msg_in_tlast,

  input  logic               accept_enable,
  input  logic               clear_request,
  output logic               clear_busy,
  output logic               queue_empty,
  output logic               lock_none_held,
  output logic               lanes_idle,

  output logic [7:0]         issue_valid,
  output logic [2:0]         issue_lane,
  output logic [8:0]         issue_start,
  output logic [9:0]         issue_length,
  output logic [255:0]       issue_payload,

  output logic [3:0]         first_fetch_valid,
  output logic               first_fetch_odd,
  output logic [2:0]         first_fetch_lane,
  output logic [5:0]         first_fetch_row,

  input  logic [8*LANES-1:0] done,
  input  logic [8*LANES-1:0] done_error,

  input  logic               table_request,
  input  logic               table_write,
  input  logic [7:0]         table_address,
  input  logic [31:0]        table_wdata,
  output logic               table_done,
  output logic [31:0]        table_rdata,

  input  logic               code_read_block,

  output logic               count_message,
  output logic               count_issue,
  output logic               count_drop,
  output logic               count_wait,
  output logic               count_error,

  input  logic [5:0]         bist_run,
  input  logic [5:0]         bist_continuous,
  output logic [5:0]         bist_busy,
  output logic [5:0]         bist_done,
  output logic [5:0]         bist_fail,
  output logic [47:0]        bist_fail_address
);

  // ingress and queue
  logic         ingress_valid;
  logic [255:0] ingress_data;
  logic [7:0]   ingress_handler;
  lock_key_t    ingress_key;
  logic         ingress_empty;
  logic         ingress_drop;
  logic         write_ready;
  logic         ingress_written;
  logic [5:0]   write_slot;
  logic         queue_read_valid;
  logic         queue_free_valid;
  logic [5:0]   queue_slot;
  logic [255:0] queue_read_data;
  logic         queue_slots_empty;

  // scoreboard
  logic         insert_start;
  logic         start_valid;
  logic         pick_valid;
  logic [5:0]   pick_slot;
  logic [7:0]   pick_handler;
  lock_key_t    pick_key;
  logic         pick_retry;
  lock_key_t    search_key;
  logic         search_blocked;
  logic         compare_valid;
  logic         outcome_remove;
  logic         wake_valid;
  logic [1:0]   wake_bank;
  logic [7:0]   wake_index;
  logic         scoreboard_empty;

  // handler table
  logic         handler_ce;
  logic         handler_we;
  logic [7:0]   handler_address;
  logic [31:0]  handler_wd;
  logic [31:0]  handler_rd;

  // lock banks
  logic [7:0]      clear_index;
  logic [3:0]      bank_read_valid;
  logic [7:0]      bank_read_index;
  logic [7:0]      bank_compare_index;
  logic [23:0]     bank_compare_tag;
  logic [3:0][13:0] bank_owners;
  logic [3:0][1:0] bank_match;
  logic [3:0]      bank_update_load;
  logic            bank_update_grant;
  logic            bank_update_way;
  logic [31:0]     bank_update_way_data;

  logic       pipeline_idle;
  logic       dispatch_drop;
  logic [6:0] drops_owed;

  ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_request),
    .accept_enable(accept_enable),
    .msg_in_tdata(msg_in_tdata),
    .msg_in_tvalid(msg_in_tvalid),
    .msg_in_tready(msg_in_tready),
    .msg_in_tlast(msg_in_tlast),
    .out_valid(ingress_valid),
    .out_data(ingress_data),
    .out_handler(ingress_handler),
    .out_key(ingress_key),
    .out_ready(write_ready),
    .slot_freed(queue_free_valid),
    .empty(ingress_empty),
    .taken_pulse(count_message),
    .drop_pulse(ingress_drop)
  );

  assign ingress_written = ingress_valid && write_ready;

  msg_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_request),
    .write_valid(ingress_valid),
    .write_data(ingress_data),
    .write_ready(write_ready),
    .write_slot(write_slot),
    .read_valid(queue_read_valid),
    .read_slot(queue_slot),
    .read_data(queue_read_data),
    .free_valid(queue_free_valid),
    .free_slot(queue_slot),
    .empty(queue_slots_empty),
    .bist_run(bist_run[0]),
    .bist_continuous(bist_continuous[0]),
    .bist_busy(bist_busy[0]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0]),
    .bist_fail_address(bist_fail_address[0 +: 8])
  );

  scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_request),
    .insert_valid(ingress_written),
    .insert_start(insert_start),
    .insert_slot(write_slot),
    .insert_handler(ingress_handler),
    .insert_key(ingress_key),
    .start_valid(start_valid),
    .pick_valid(pick_valid),
    .pick_slot(pick_slot),
    .pick_handler(pick_handler),
    .pick_key(pick_key),
    .pick_retry(pick_retry),
    .search_key(search_key),
    .search_blocked(search_blocked),
    .compare_valid(compare_valid),
    .outcome_remove(outcome_remove),
    .wake_valid(wake_valid),
    .wake_bank(wake_bank),
    .wake_index(wake_index),
    .empty(scoreboard_empty)
  );

  dispatcher #(
    .LANES(LANES)
  ) u_dispatcher (
    .clk(clk),
    .rst_n(rst_n),
    .clear_request(clear_request),
    .clear_busy(clear_busy),
    .clear_index(clear_index),
    .ingress_written(ingress_written),
    .ingress_slot(write_slot),
    .ingress_handler(ingress_handler),
    .ingress_key(ingress_key),
    .insert_start(insert_start),
    .pick_valid(pick_valid),
    .pick_slot(pick_slot),
    .pick_handler(pick_handler),
    .pick_key(pick_key),
    .pick_retry(pick_retry),
    .start_valid(start_valid),
    .search_key(search_key),
    .search_blocked(search_blocked),
    .compare_valid(compare_valid),
    .outcome_remove(outcome_remove),
    .wake_valid(wake_valid),
    .wake_bank(wake_bank),
    .wake_index(wake_index),
    .handler_ce(handler_ce),
    .handler_we(handler_we),
    .handler_address(handler_address),
    .handler_wd(handler_wd),
    .handler_rd(handler_rd),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .bank_read_valid(bank_read_valid),
    .bank_read_index(bank_read_index),
    .bank_compare_index(bank_compare_index),
    .bank_compare_tag(bank_compare_tag),
    .bank_owners(bank_owners),
    .bank_match(bank_match),
    .bank_update_load(bank_update_load),
    .bank_update_grant(bank_update_grant),
    .bank_update_way(bank_update_way),
    .bank_update_way_data(bank_update_way_data),
    .queue_read_valid(queue_read_valid),
    .queue_slot(queue_slot),
    .queue_free_valid(queue_free_valid),
    .queue_read_data(queue_read_data),
    .issue_valid(issue_valid),
    .issue_lane(issue_lane),
    .issue_start(issue_start),
    .issue_length(issue_length),
    .issue_payload(issue_payload),
    .first_fetch_valid(first_fetch_valid),
    .first_fetch_odd(first_fetch_odd),
    .first_fetch_lane(first_fetch_lane),
    .first_fetch_row(first_fetch_row),
    .done(done),
    .done_error(done_error),
    .pipeline_idle(pipeline_idle),
    .lock_none_held(lock_none_held),
    .lanes_idle(lanes_idle),
    .count_issue(count_issue),
    .count_drop(dispatch_drop),
    .count_wait(count_wait),
    .count_error(count_error)
  );

  sram_256x32 u_handler_table (
    .clk(clk),
    .rst_n(rst_n),
    .ce(handler_ce),
    .we(handler_we),
    .addr(handler_address),
    .wd(handler_wd),
    .rd(handler_rd),
    .read_block(code_read_block),
    .bist_run(bist_run[1]),
    .bist_continuous(bist_continuous[1]),
    .bist_busy(bist_busy[1]),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1]),
    .bist_fail_address(bist_fail_address[8 +: 8])
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    lock_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .clear_valid(clear_busy),
      .clear_index(clear_index),
      .read_valid(bank_read_valid[b]),
      .read_index(bank_read_index),
      .compare_index(bank_compare_index),
      .compare_tag(bank_compare_tag),
      .owners(bank_owners[b]),
      .tag_match(bank_match[b]),
      .update_load(bank_update_load[b]),
      .update_grant(bank_update_grant),
      .update_way(bank_update_way),
      .update_way_data(bank_update_way_data),
      .bist_run(bist_run[2 + b]),
      .bist_continuous(bist_continuous[2 + b]),
      .bist_busy(bist_busy[2 + b]),
      .bist_done(bist_done[2 + b]),
      .bist_fail(bist_fail[2 + b]),
      .bist_fail_address(bist_fail_address[8*(2 + b) +: 8])
    );
  end

  // both drop sources can fire in one cycle, so the extra pulse is owed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_drop <= 1'b0;
      drops_owed <= '0;
    end else begin
      count_drop <= ingress_drop || dispatch_drop || (drops_owed != '0);
      if (ingress_drop && dispatch_drop) begin
        drops_owed <= drops_owed + 7'd1;
      end else if (!ingress_drop && !dispatch_drop && (drops_owed != '0)) begin
        drops_owed <= drops_owed - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_empty <= 1'b1;
    end else begin
      queue_empty <= queue_slots_empty && ingress_empty && scoreboard_empty && pipeline_idle;
    end
  end

endmodule
