module test_ctrl (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        lsib_open_tck,
  input  logic [10:0] bist_run_tck,
  input  logic [10:0] bist_continuous_tck,
  input  logic        queue_empty,
  input  logic        lock_none_held,
  input  logic        reply_empty,
  input  logic        clear_busy,
  input  logic        control_enable,
  input  logic        control_tables_valid,
  output logic        core_reset_n,
  output logic        test_reset,
  output logic [10:0] bist_run,
  output logic [10:0] bist_continuous,
  input  logic [10:0] bist_busy,
  output logic        clear_request,
  output logic        accept_enable,
  output logic        mem_drain,
  output logic        init_busy,
  output logic        bist_active,
  output logic        tables_invalidate,
  output logic        code_read_block,
  output logic        code_load_hold,
  output logic        code_mask,
  output logic        scan_en_internal
);

  localparam logic [10:0] CODE_ENGINES = 11'b011_1100_0010;

  typedef enum logic [2:0] {
    PHASE_NORMAL,
    PHASE_QUIESCE,
    PHASE_RUN,
    PHASE_CLEAR,
    PHASE_CLEAR_WAIT
  } phase_t;

  logic        pin_reset_stage1;
  logic        pin_reset_stage2;
  logic        test_mode_sync;
  logic        test_mode_seen;
  logic        mode_changing;
  logic        code_blocked;
  logic        forced_reset;
  logic [3:0]  forced_count;
  logic        lsib_open_sync;
  logic [10:0] run_sync;
  logic [10:0] continuous_sync;

  logic [7:0]  drain_count;
  phase_t      phase;
  phase_t      phase_next;
  logic [2:0]  phase_count;
  logic        phase_settled;
  logic        quiet;
  logic        run_idle;
  logic        grant_window;
  logic        code_ran;

  // reset pipeline
  always_ff @(posedge core_clk) begin
    pin_reset_stage1 <= core_rst_n;
    pin_reset_stage2 <= pin_reset_stage1;
  end

  // forced reset on a test_mode change
  sync_ff #(
    .WIDTH(1)
  ) u_test_mode_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(test_mode),
    .q(test_mode_sync)
  );

  always_ff @(posedge core_clk) begin
    test_mode_seen <= test_mode_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!pin_reset_stage2) begin
      forced_reset <= 1'b0;
      forced_count <= 4'd0;
    end else if (test_mode_sync != test_mode_seen && !lsib_open_sync) begin
      forced_reset <= 1'b1;
      forced_count <= 4'd0;
    end else if (forced_reset) begin
      forced_count <= forced_count + 4'd1;
      if (forced_count == 4'(amdu_pkg::TEST_RESET_CYCLES - 1)) begin
        forced_reset <= 1'b0;
      end
    end
  end

  // the pin is compared before it is synchronized, so that scan_en and code
  // reads are held off from the change itself until the forced reset starts
  assign mode_changing = test_mode != test_mode_seen && !lsib_open_sync;
  assign core_reset_n = pin_reset_stage2 && !forced_reset;
  assign test_reset = forced_reset;
  assign scan_en_internal = scan_en && !forced_reset && !mode_changing;

  // code gate
  sync_ff #(
    .WIDTH(1)
  ) u_lsib_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(lsib_open_tck),
    .q(lsib_open_sync)
  );

  assign code_blocked = ((test_mode || forced_reset) && !lsib_open_sync) || mode_changing;
  assign code_read_block = code_blocked;
  // A microcode write under way waits only for a test_mode change, which the
  // forced reset follows; the locking SIB shutting does not stop it.
  assign code_load_hold = mode_changing;
  assign code_mask = code_blocked;

  // bist requests
  sync_ff #(
    .WIDTH(22)
  ) u_run_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d({bist_continuous_tck, bist_run_tck}),
    .q({continuous_sync, run_sync})
  );

  assign bist_continuous = continuous_sync;

  // drain window
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mem_drain <= 1'b1;
      drain_count <= 8'd0;
    end else if (mem_drain) begin
      drain_count <= drain_count + 8'd1;
      if (drain_count == 8'(amdu_pkg::DRAIN_CYCLES - 1)) begin
        mem_drain <= 1'b0;
      end
    end
  end

  // quiesce, run and clear
  assign quiet = queue_empty && reply_empty && lock_none_held;
  assign run_idle = !(|run_sync) && !(|bist_run) && !(|bist_busy);
  assign phase_settled = phase_count == 3'd7;
  assign grant_window = phase == PHASE_RUN || (phase == PHASE_QUIESCE && phase_settled);

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_NORMAL: begin
        if (|run_sync) begin
          phase_next = PHASE_QUIESCE;
        end
      end
      PHASE_QUIESCE: begin
        if (!(|run_sync)) begin
          phase_next = PHASE_NORMAL;
        end else if (phase_settled && quiet) begin
          phase_next = PHASE_RUN;
        end
      end
      PHASE_RUN: begin
        if (run_idle && phase_settled) begin
          phase_next = PHASE_CLEAR;
        end
      end
      PHASE_CLEAR: begin
        phase_next = PHASE_CLEAR_WAIT;
      end
      PHASE_CLEAR_WAIT: begin
        if (phase_settled && !clear_busy) begin
          phase_next = PHASE_NORMAL;
        end
      end
      default: begin
        phase_next = PHASE_NORMAL;
      end
    endcase
  end

  // phase_count gives eight cycles for accepted beats to reach the queue,
  // for bist_busy to follow bist_run and for clear_busy to rise
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      phase <= PHASE_NORMAL;
      phase_count <= 3'd0;
      bist_run <= '0;
      code_ran <= 1'b0;
      clear_request <= 1'b0;
      tables_invalidate <= 1'b0;
      bist_active <= 1'b0;
      accept_enable <= 1'b0;
      init_busy <= 1'b1;
    end else begin
      phase <= phase_next;
      if (phase_next != phase || (phase == PHASE_RUN && !run_idle)) begin
        phase_count <= 3'd0;
      end else if (!phase_settled) begin
        phase_count <= phase_count + 3'd1;
      end

      bist_run <= run_sync & (bist_run | {11{grant_window && quiet}});

      if (phase == PHASE_CLEAR) begin
        code_ran <= 1'b0;
      end else if (|(bist_run & CODE_ENGINES)) begin
        code_ran <= 1'b1;
      end

      clear_request <= phase_next == PHASE_CLEAR;
      tables_invalidate <= phase_next == PHASE_CLEAR && code_ran;
      bist_active <= phase_next != PHASE_NORMAL || |run_sync;
      accept_enable <= control_enable && control_tables_valid && !mem_drain && !clear_busy
          && phase_next == PHASE_NORMAL && !(|run_sync);
      init_busy <= mem_drain || clear_busy;
    end
  end

endmodule
