module code_mask_reset #(
  parameter int FIRST_JUDGED = 1
) (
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
  input  logic [10:0] bist_busy,
  output logic        code_mask,
  output logic        core_reset_n,
  output logic        tile_reset_n,
  output logic        code_mask_changed,
  output logic        property_holds
);

  logic [2:0]  cycle;
  logic        code_mask_last;

  /* verilator lint_off PINCONNECTEMPTY */
  test_ctrl u_test_ctrl (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .lsib_open_tck       (lsib_open_tck),
    .bist_run_tck        (bist_run_tck),
    .bist_continuous_tck (bist_continuous_tck),
    .queue_empty         (queue_empty),
    .lock_none_held      (lock_none_held),
    .reply_empty         (reply_empty),
    .clear_busy          (clear_busy),
    .control_enable      (control_enable),
    .control_tables_valid(control_tables_valid),
    .core_reset_n        (core_reset_n),
    .bist_run            (),
    .bist_continuous     (),
    .bist_busy           (bist_busy),
    .clear_request       (),
    .accept_enable       (),
    .mem_drain           (),
    .init_busy           (),
    .bist_active         (),
    .tables_invalidate   (),
    .code_read_block     (),
    .code_load_hold      (),
    .code_mask           (code_mask),
    .scan_en_internal    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // history
  // The proof script starts cycle at 0. It counts up to 7 and stays there, so
  // that no cycle before FIRST_JUDGED is judged.
  always_ff @(posedge core_clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
    code_mask_last <= code_mask;
    tile_reset_n <= core_reset_n;
  end

  // the tile registers its reset pin, so its reset in the next cycle is
  // core_reset_n of this one
  assign code_mask_changed = 32'(cycle) >= FIRST_JUDGED && code_mask != code_mask_last;
  assign property_holds = !code_mask_changed || !tile_reset_n || !core_reset_n;

endmodule
