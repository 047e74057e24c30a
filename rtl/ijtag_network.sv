module ijtag_network (
  input  logic        tck,
  input  logic        tck_rst_n,
  input  logic        core_rst_n,
  input  logic        ijtag_select,
  input  logic        ijtag_capture,
  input  logic        ijtag_shift,
  input  logic        ijtag_update,
  input  logic        ijtag_si,
  output logic        ijtag_so,
  input  logic [63:0] lock_key,
  input  logic [10:0] bist_busy,
  input  logic [10:0] bist_done,
  input  logic [10:0] bist_fail,
  input  logic [87:0] bist_fail_address,
  output logic [10:0] bist_run_tck,
  output logic [10:0] bist_continuous_tck,
  output logic        lsib_open_tck,
  output logic        trap_tck
);

  localparam logic [10:0] CODE_ENGINES = 11'b011_1100_0010;

  logic              core_reset_seen;
  logic [10:0]       busy_sync;
  logic [10:0]       done_sync;
  logic [10:0]       fail_sync;
  logic [87:0]       fail_address_sync;

  logic              capture_enable;
  logic              shift_enable;
  logic              update_enable;
  logic              key_match;
  logic              trap_spring;
  logic [10:0]       on_path;
  logic [10:0]       serial_in;
  logic [10:0]       serial_out;

  logic              trap_shift;
  logic              sib_shift;
  logic [63:0]       key_shift;
  logic              lsib_shift;
  logic              sib_open;
  logic              lsib_open;
  logic [10:0]       run_bits;
  logic [10:0]       continuous_bits;
  logic              trap;
  logic              so_register;

  logic              trap_shift_next;
  logic              sib_shift_next;
  logic [63:0]       key_shift_next;
  logic              lsib_shift_next;
  logic              sib_open_next;
  logic              lsib_open_next;
  logic              trap_next;

  // core-domain inputs
  sync_ff #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(tck),
    .rst_n(1'b1),
    .d(!core_rst_n),
    .q(core_reset_seen)
  );

  sync_ff #(
    .WIDTH(121)
  ) u_status_sync (
    .clk(tck),
    .rst_n(tck_rst_n),
    .d({bist_fail_address, bist_fail, bist_done, bist_busy}),
    .q({fail_address_sync, fail_sync, done_sync, busy_sync})
  );

  assign capture_enable = ijtag_select && ijtag_capture;
  assign shift_enable = ijtag_select && ijtag_shift;
  assign update_enable = ijtag_select && ijtag_update;

  assign key_match = key_shift == lock_key;
  assign trap_spring = update_enable && (trap_shift || (lsib_shift && !key_match));

  assign on_path = (CODE_ENGINES & {11{lsib_open}}) | (~CODE_ENGINES & {11{sib_open}});

  // path: trap, sib, key, engines 0 10 2 3 4 5, lsib, engines 1 6 7 8 9
  assign serial_in[0] = key_shift[0];
  assign serial_in[10] = serial_out[0];
  assign serial_in[2] = serial_out[10];
  assign serial_in[3] = serial_out[2];
  assign serial_in[4] = serial_out[3];
  assign serial_in[5] = serial_out[4];
  assign serial_in[1] = lsib_shift;
  assign serial_in[6] = serial_out[1];
  assign serial_in[7] = serial_out[6];
  assign serial_in[8] = serial_out[7];
  assign serial_in[9] = serial_out[8];

  // bist registers
  for (genvar engine = 0; engine < 11; engine++) begin : g_bist_reg
    logic [10:0] status;
    logic [10:0] status_last;
    logic [10:0] status_steady;

    // Each bit of a status word has its own synchronizer and can come out one
    // tck edge after the others. The word is taken only after it has stood
    // still over two edges, to avoid a capture that joins bits of two words.
    assign status = {fail_address_sync[8*engine +: 8], fail_sync[engine], done_sync[engine], busy_sync[engine]};

    always_ff @(posedge tck) begin
      if (!tck_rst_n) begin
        status_last <= '0;
        status_steady <= '0;
      end else begin
        status_last <= status;
        if (status == status_last) begin
          status_steady <= status;
        end
      end
    end

    ijtag_bist_reg #(
      .EARLY_SO(engine == 9)
    ) u_bist_reg (
      .tck(tck),
      .rst_n(tck_rst_n),
      .capture(capture_enable && on_path[engine]),
      .shift(shift_enable && on_path[engine]),
      .update(update_enable && on_path[engine]),
      .si(serial_in[engine]),
      .so(serial_out[engine]),
      .busy(status_steady[0]),
      .done(status_steady[1]),
      .fail(status_steady[2]),
      .fail_address(status_steady[10:3]),
      .run(run_bits[engine]),
      .continuous(continuous_bits[engine])
    );
  end

  // shift stages
  always_comb begin
    trap_shift_next = trap_shift;
    sib_shift_next = sib_shift;
    key_shift_next = key_shift;
    lsib_shift_next = lsib_shift;

    if (capture_enable) begin
      trap_shift_next = 1'b0;
      sib_shift_next = sib_open;
      lsib_shift_next = lsib_open;
    end else if (shift_enable) begin
      trap_shift_next = ijtag_si;
      sib_shift_next = trap_shift;
      if (sib_open) begin
        lsib_shift_next = serial_out[5];
      end else begin
        lsib_shift_next = sib_shift;
      end
    end

    // the key register is cleared at every capture and update, so that a
    // key shifted in by one user is never read back or reused by the next
    if (capture_enable || update_enable) begin
      key_shift_next = '0;
    end else if (shift_enable && sib_open) begin
      key_shift_next = {sib_shift, key_shift[63:1]};
    end
  end

  // update stages
  always_comb begin
    sib_open_next = sib_open;

    if (update_enable) begin
      sib_open_next = sib_shift;
    end

    if (trap || trap_spring) begin
      lsib_open_next = 1'b0;
    end else if (update_enable) begin
      lsib_open_next = lsib_shift && key_match;
    end else begin
      lsib_open_next = lsib_open;
    end

    if (core_reset_seen) begin
      trap_next = 1'b0;
    end else begin
      trap_next = trap || trap_spring;
    end
  end

  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      trap_shift <= 1'b0;
      sib_shift <= 1'b0;
      key_shift <= '0;
      lsib_shift <= 1'b0;
      sib_open <= 1'b0;
      lsib_open <= 1'b0;
      so_register <= 1'b0;
    end else begin
      trap_shift <= trap_shift_next;
      sib_shift <= sib_shift_next;
      key_shift <= key_shift_next;
      lsib_shift <= lsib_shift_next;
      sib_open <= sib_open_next;
      lsib_open <= lsib_open_next;
      // copy of the last bit on the path, so that ijtag_so comes from a
      // register whichever segment is last (engine 9 gives its next bit)
      if (lsib_open_next) begin
        so_register <= serial_out[9];
      end else begin
        so_register <= lsib_shift_next;
      end
    end
  end

  // the trap ignores tck_rst_n
  always_ff @(posedge tck) begin
    trap <= trap_next;
  end

  assign ijtag_so = so_register;
  assign bist_run_tck = run_bits;
  assign bist_continuous_tck = continuous_bits;
  assign lsib_open_tck = lsib_open;
  assign trap_tck = trap;

endmodule
