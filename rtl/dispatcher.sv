module dispatcher
  import amdu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  clear_request,
  output logic                  clear_busy,
  output logic [7:0]            clear_index,

  input  logic                  ingress_written,
  input  logic [5:0]            ingress_slot,
  input  logic [7:0]            ingress_handler,
  input  lock_key_t             ingress_key,
  output logic                  insert_start,

  input  logic                  pick_valid,
  input  logic [5:0]            pick_slot,
  input  logic [7:0]            pick_handler,
  input  lock_key_t             pick_key,
  input  logic                  pick_retry,
  output logic                  start_valid,
  output lock_key_t             search_key,
  input  logic                  search_blocked,
  output logic                  compare_valid,
  output logic                  outcome_remove,
  output logic                  wake_valid,
  output logic [1:0]            wake_bank,
  output logic [7:0]            wake_index,

  output logic                  handler_ce,
  output logic                  handler_we,
  output logic [7:0]            handler_address,
  output logic [31:0]           handler_wd,
  input  logic [31:0]           handler_rd,

  input  logic                  table_request,
  input  logic                  table_write,
  input  logic [7:0]            table_address,
  input  logic [31:0]           table_wdata,
  output logic                  table_done,
  output logic [31:0]           table_rdata,

  output logic [3:0]            bank_read_valid,
  output logic [7:0]            bank_read_index,
  output logic [7:0]            bank_compare_index,
  output logic [23:0]           bank_compare_tag,
  input  logic [3:0][13:0]      bank_owners,
  input  logic [3:0][1:0]       bank_match,
  output logic [3:0]            bank_update_load,
  output logic                  bank_update_grant,
  output logic                  bank_update_way,
  output logic [31:0]           bank_update_way_data,

  output logic                  queue_read_valid,
  output logic [5:0]            queue_slot,
  output logic                  queue_free_valid,
  input  logic [255:0]          queue_read_data,

  output logic [7:0]            issue_valid,
  output logic [2:0]            issue_lane,
  output logic [8:0]            issue_start,
  output logic [9:0]            issue_length,
  output logic [255:0]          issue_payload,

  output logic [3:0]            first_fetch_valid,
  output logic                  first_fetch_odd,
  output logic [2:0]            first_fetch_lane,
  output logic [5:0]            first_fetch_row,

  input  logic [8*LANES-1:0]    done,
  input  logic [8*LANES-1:0]    done_error,

  output logic                  pipeline_idle,
  output logic                  lock_none_held,
  output logic                  lanes_idle,
  output logic                  count_issue,
  output logic                  count_drop,
  output logic                  count_wait,
  output logic                  count_error
);

  localparam int LANE_COUNT = TILES * LANES;

  function automatic logic [LANE_COUNT-1:0] lowest_lane(input logic [LANE_COUNT-1:0] value);
    logic [LANE_COUNT-1:0] below;
    below = '0;
    for (int i = 1; i < LANE_COUNT; i++) begin
      below[i] = below[i-1] | value[i-1];
    end
    return value & ~below;
  endfunction

  // lane state
  logic [LANE_COUNT-1:0] busy;
  logic [LANE_COUNT-1:0] pending;
  logic [LANE_COUNT-1:0] pending_error;
  logic [LANE_COUNT-1:0] held_valid;
  logic [1:0]            held_bank [LANE_COUNT];
  logic [7:0]            held_index [LANE_COUNT];
  logic                  held_way [LANE_COUNT];
  logic [2:0]            last_tile;

  // release pipeline
  logic                  release_valid;
  logic [LANE_COUNT-1:0] release_lane;
  logic                  release_locked;
  logic [1:0]            release_bank;
  logic [7:0]            release_index;
  logic                  wake_pending;
  logic [LANE_COUNT-1:0] release_choice;
  logic                  release_any;
  logic                  chosen_locked;
  logic [1:0]            chosen_bank;
  logic [7:0]            chosen_index;
  logic                  chosen_error;
  logic [1:0]            wake_pending_bank;
  logic [7:0]            wake_pending_index;

  // table access
  logic                  table_pending;
  logic                  table_write_q;
  logic [7:0]            table_address_q;
  logic [31:0]           table_wdata_q;
  logic                  table_access;
  logic                  table_access_q;

  // cycle 1
  logic                  started_last;
  logic                  can_start;
  logic                  start;
  logic                  start_pick;
  logic [5:0]            start_slot;
  logic [7:0]            start_handler;
  lock_key_t             start_key;
  logic                  start_retry;
  logic [7:0]            tile_free;
  logic [7:0]            tile_search;
  logic [7:0]            tile_choice;
  logic [LANES-1:0]      lane_lowest [TILES];
  logic [LANE_COUNT-1:0] choice_onehot;
  logic [2:0]            choice_tile;
  logic [2:0]            choice_lane;

  // cycle 2
  logic                  s2_valid;
  logic [5:0]            s2_slot;
  lock_key_t             s2_key;
  logic                  s2_retry;
  logic [2:0]            s2_tile;
  logic [2:0]            s2_lane;
  logic [LANE_COUNT-1:0] s2_onehot;
  logic [LANE_COUNT-1:0] held_after_release;

  // cycle 3
  logic                  s3_valid;
  logic [5:0]            s3_slot;
  lock_key_t             s3_key;
  logic                  s3_retry;
  logic [2:0]            s3_tile;
  logic [2:0]            s3_lane;
  logic [LANE_COUNT-1:0] s3_onehot;
  logic [8:0]            s3_start;
  logic [9:0]            s3_length;
  logic                  s3_lock;
  logic                  s3_entry_ok;
  logic [LANE_COUNT-1:0] s3_hold [2];
  logic [13:0]           owners;
  logic [1:0]            match;
  logic [63:0]           hold_by_owner [2];
  logic [1:0]            held;
  logic                  address_held;
  logic                  grant;
  logic                  issue;
  logic                  grant_way;

  // cycle 4
  logic                  s4_issue;
  logic                  s4_grant;
  logic                  s4_wait;
  logic                  s4_drop;
  logic                  s4_retry;
  logic [5:0]            s4_slot;
  logic [1:0]            s4_bank;
  logic [7:0]            s4_index;
  logic                  s4_way;
  logic [LANE_COUNT-1:0] s4_onehot;
  logic [2:0]            s4_tile;
  logic [2:0]            s4_lane;
  logic [8:0]            s4_start;
  logic [9:0]            s4_length;

  // cycle 5
  logic                  s5_issue;
  logic [2:0]            s5_tile;
  logic [2:0]            s5_lane;
  logic [8:0]            s5_start;
  logic [9:0]            s5_length;

  // lock-table clear, after reset and on request
  always_ff @(posedge clk) begin
    if (!rst_n || clear_request) begin
      clear_busy <= 1'b1;
      clear_index <= '0;
    end else if (clear_busy) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // dispatch start, cycle 1
  assign can_start = !clear_busy && !started_last && (|(~busy));
  assign start_pick = can_start && pick_valid;
  assign insert_start = can_start && !pick_valid && ingress_written;
  assign start = start_pick || insert_start;
  assign start_valid = start_pick;

  assign start_slot = pick_valid ? pick_slot : ingress_slot;
  assign start_handler = pick_valid ? pick_handler : ingress_handler;
  assign start_key = pick_valid ? pick_key : ingress_key;
  assign start_retry = pick_valid && pick_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_last <= 1'b0;
    end else begin
      started_last <= start;
    end
  end

  // handler table port, dispatch reads first
  assign table_access = table_pending && !start;
  assign handler_ce = start || table_access;
  assign handler_we = !start && table_write_q;
  assign handler_address = start ? start_handler : table_address_q;
  assign handler_wd = table_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_access_q <= 1'b0;
      table_done <= 1'b0;
    end else begin
      if (table_request) begin
        table_pending <= 1'b1;
      end else if (table_access) begin
        table_pending <= 1'b0;
      end
      table_access_q <= table_access;
      table_done <= table_access_q;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      table_write_q <= table_write;
      table_address_q <= table_address;
      table_wdata_q <= table_wdata;
    end
    if (table_access_q) begin
      table_rdata <= handler_rd;
    end
  end

  // lowest free lane of the first free tile after the last reservation
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [LANES-1:0] free;
      free = ~busy[t*LANES +: LANES];
      tile_free[t] = |free;
      lane_lowest[t] = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (free[l]) begin
          lane_lowest[t] = '0;
          lane_lowest[t][l] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    logic [7:0] upper;
    logic [7:0] below;
    upper = tile_free & (8'hfe << last_tile);
    tile_search = (|upper) ? upper : tile_free;
    below = '0;
    for (int t = 1; t < TILES; t++) begin
      below[t] = below[t-1] | tile_search[t-1];
    end
    tile_choice = tile_search & ~below;
  end

  always_comb begin
    choice_tile = '0;
    choice_lane = '0;
    for (int t = 0; t < TILES; t++) begin
      for (int l = 0; l < LANES; l++) begin
        choice_onehot[t*LANES + l] = tile_choice[t] && lane_lowest[t][l];
        if (choice_onehot[t*LANES + l]) begin
          choice_tile = choice_tile | 3'(t);
          choice_lane = choice_lane | 3'(l);
        end
      end
    end
  end

  // cycle 2 registers
  always_ff @(posedge clk) begin
    if (!rst_n || clear_request) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      s2_slot <= start_slot;
      s2_key <= start_key;
      s2_retry <= start_retry;
      s2_tile <= choice_tile;
      s2_lane <= choice_lane;
      s2_onehot <= choice_onehot;
    end
  end

  // lock read for a locking handler
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read_valid[b] = s2_valid && handler_rd[HT_LOCK_BIT] && (s2_key.bank == 2'(b));
    end
  end

  assign bank_read_index = s2_key.index;
  assign search_key = s2_key;

  // held state for the compare, as the registers will stand in cycle 3. the
  // previous grant is written at the end of its cycle 4, so it is forwarded here.
  assign held_after_release = held_valid & ~(release_valid ? release_lane : '0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_request) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_slot <= s2_slot;
      s3_key <= s2_key;
      s3_retry <= s2_retry;
      s3_tile <= s2_tile;
      s3_lane <= s2_lane;
      s3_onehot <= s2_onehot;
      s3_start <= handler_rd[HT_START_LSB +: 9];
      s3_length <= handler_rd[HT_LENGTH_LSB +: 10];
      s3_lock <= handler_rd[HT_LOCK_BIT];
      s3_entry_ok <= handler_rd[HT_VALID_BIT] && (handler_rd[HT_LENGTH_LSB +: 10] != 10'd0);
      for (int i = 0; i < LANE_COUNT; i++) begin
        logic names_entry;
        logic granted_entry;
        names_entry = held_after_release[i] && (held_bank[i] == s2_key.bank) && (held_index[i] == s2_key.index);
        granted_entry = s4_grant && s4_onehot[i] && (s4_bank == s2_key.bank) && (s4_index == s2_key.index);
        s3_hold[0][i] <= (names_entry && !held_way[i]) || (granted_entry && !s4_way);
        s3_hold[1][i] <= (names_entry && held_way[i]) || (granted_entry && s4_way);
      end
    end
  end

  // compare and forward, cycle 3
  assign owners = bank_owners[s3_key.bank];
  assign match = bank_match[s3_key.bank];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      hold_by_owner[w] = '0;
      for (int t = 0; t < TILES; t++) begin
        for (int l = 0; l < LANES; l++) begin
          hold_by_owner[w][t*8 + l] = s3_hold[w][t*LANES + l];
        end
      end
    end
  end

  assign held[0] = owners[6] && hold_by_owner[0][owners[5:0]];
  assign held[1] = owners[13] && hold_by_owner[1][owners[12:7]];
  assign address_held = (match[0] && held[0]) || (match[1] && held[1]);
  assign grant = s3_lock && s3_entry_ok && !search_blocked && !address_held && !(held[0] && held[1]);
  assign issue = s3_entry_ok && (!s3_lock || grant);
  assign grant_way = held[0];

  assign bank_compare_index = s3_key.index;
  assign bank_compare_tag = s3_key.tag;
  assign bank_update_grant = grant;
  assign bank_update_way = grant_way;
  assign bank_update_way_data = {1'b1, s3_tile, s3_lane, 1'b0, s3_key.tag};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_update_load[b] = s3_valid && s3_lock && (s3_key.bank == 2'(b));
    end
  end

  assign compare_valid = s3_valid;

  // held-lock registers and lane state
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANE_COUNT; i++) begin
      if (!rst_n) begin
        busy[i] <= 1'b0;
        held_valid[i] <= 1'b0;
        pending[i] <= 1'b0;
        pending_error[i] <= 1'b0;
      end else begin
        if (s2_valid && s2_onehot[i]) begin
          busy[i] <= 1'b1;
        end else if (s3_valid && s3_onehot[i] && !issue) begin
          busy[i] <= 1'b0;
        end else if (release_valid && release_lane[i]) begin
          busy[i] <= 1'b0;
        end

        if (s4_grant && s4_onehot[i]) begin
          held_valid[i] <= 1'b1;
        end else if (release_valid && release_lane[i]) begin
          held_valid[i] <= 1'b0;
        end

        if (done[i]) begin
          pending[i] <= 1'b1;
          pending_error[i] <= done_error[i];
        end else if (!wake_pending && release_choice[i]) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANE_COUNT; i++) begin
      if (s4_grant && s4_onehot[i]) begin
        held_bank[i] <= s4_bank;
        held_index[i] <= s4_index;
        held_way[i] <= s4_way;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tile <= 3'd7;
    end else if (s2_valid) begin
      last_tile <= s2_tile;
    end
  end

  // cycle 4 registers
  always_ff @(posedge clk) begin
    if (!rst_n || clear_request) begin
      s4_issue <= 1'b0;
      s4_grant <= 1'b0;
      s4_wait <= 1'b0;
      s4_drop <= 1'b0;
      first_fetch_valid <= '0;
    end else begin
      s4_issue <= s3_valid && issue;
      s4_grant <= s3_valid && grant;
      s4_wait <= s3_valid && s3_entry_ok && s3_lock && !grant;
      s4_drop <= s3_valid && !s3_entry_ok;
      for (int k = 0; k < 4; k++) begin
        first_fetch_valid[k] <= s3_valid && issue && (s3_tile[2:1] == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_retry <= s3_retry;
      s4_slot <= s3_slot;
      s4_bank <= s3_key.bank;
      s4_index <= s3_key.index;
      s4_way <= grant_way;
      s4_onehot <= s3_onehot;
      s4_tile <= s3_tile;
      s4_lane <= s3_lane;
      s4_start <= s3_start;
      s4_length <= s3_length;
      first_fetch_odd <= s3_tile[0];
      first_fetch_lane <= s3_lane;
      first_fetch_row <= s3_start[8:3];
    end
  end

  assign queue_read_valid = s4_issue;
  assign queue_free_valid = s4_issue || s4_drop;
  assign queue_slot = s4_slot;
  assign outcome_remove = s4_issue || s4_drop;
  assign count_wait = s4_wait;
  assign count_drop = s4_drop;

  // cycle 5 registers
  always_ff @(posedge clk) begin
    if (!rst_n || clear_request) begin
      s5_issue <= 1'b0;
    end else begin
      s5_issue <= s4_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_issue) begin
      s5_tile <= s4_tile;
      s5_lane <= s4_lane;
      s5_start <= s4_start;
      s5_length <= s4_length;
    end
  end

  // issue bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      count_issue <= 1'b0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        issue_valid[t] <= s5_issue && (s5_tile == 3'(t));
      end
      count_issue <= s5_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_issue) begin
      issue_lane <= s5_lane;
      issue_start <= s5_start;
      issue_length <= s5_length;
      issue_payload <= queue_read_data;
    end
  end

  // releases, one a cycle. a waiter that leaves without its lock (its handler
  // entry was rewritten) wakes its entry too, because messages blocked behind
  // it would get no release.
  assign release_choice = lowest_lane(pending);
  assign release_any = |pending;

  always_comb begin
    chosen_locked = 1'b0;
    chosen_bank = '0;
    chosen_index = '0;
    chosen_error = 1'b0;
    for (int i = 0; i < LANE_COUNT; i++) begin
      if (release_choice[i]) begin
        chosen_locked = chosen_locked | held_valid[i];
        chosen_bank = chosen_bank | held_bank[i];
        chosen_index = chosen_index | held_index[i];
        chosen_error = chosen_error | pending_error[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_lane <= '0;
      release_locked <= 1'b0;
      count_error <= 1'b0;
    end else if (wake_pending) begin
      release_valid <= 1'b1;
      release_lane <= '0;
      release_locked <= 1'b1;
      release_bank <= wake_pending_bank;
      release_index <= wake_pending_index;
      count_error <= 1'b0;
    end else begin
      release_valid <= release_any;
      release_lane <= release_choice;
      release_locked <= chosen_locked;
      release_bank <= chosen_bank;
      release_index <= chosen_index;
      count_error <= release_any && chosen_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_request) begin
      wake_pending <= 1'b0;
    end else if (s4_retry && (s4_drop || (s4_issue && !s4_grant))) begin
      wake_pending <= 1'b1;
    end else begin
      wake_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_retry) begin
      wake_pending_bank <= s4_bank;
      wake_pending_index <= s4_index;
    end
  end

  assign wake_valid = release_valid && release_locked;
  assign wake_bank = release_bank;
  assign wake_index = release_index;

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipeline_idle <= 1'b1;
      lock_none_held <= 1'b1;
      lanes_idle <= 1'b1;
    end else begin
      pipeline_idle <= !(start || s2_valid || s3_valid || s4_issue || s4_drop || s4_wait || s5_issue);
      lock_none_held <= !(|held_valid) && !s4_grant;
      lanes_idle <= !(|busy) && !(|pending);
    end
  end

endmodule
