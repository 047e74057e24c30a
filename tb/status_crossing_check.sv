module status_crossing_check;

`ifdef SYNCHRONIZER_SKEW

  `define STATUS_FIRST_STAGE dispatch_tb.dut.u_ijtag_network.u_status_sync.stage1
  `define LOCK_BANK_3 dispatch_tb.dut.u_msg_dispatch.g_bank[3].u_bank.u_sram.u_macro

  // lock bank 3 is engine 5 in both the bench's and the design's numbering
  localparam int ENGINE = 5;
  localparam bit [7:0] AGGRESSOR = 8'd254;
  localparam bit [7:0] VICTIM = 8'd255;
  localparam int EDGE_LIMIT = 600;

  // late resolution at the status synchronizer
  // A bit that changes at the first stage keeps its old value for one more tck
  // edge with a chance of one half, as a first stage that resolves late does.
  // A bit held back once arrives at the next edge.
  logic [120:0] first_stage;
  logic [120:0] held_back = '0;
  longint bits_held = 0;

  always @(posedge dispatch_tb.tck) begin
    logic [120:0] changed;
    logic [127:0] chance;
    logic [120:0] hold;
    first_stage = `STATUS_FIRST_STAGE;
    #(1.0);
    changed = first_stage ^ `STATUS_FIRST_STAGE;
    chance = {$urandom, $urandom, $urandom, $urandom};
    hold = dispatch_tb.tck_rst_n ? changed & ~held_back & chance[120:0] : '0;
    `STATUS_FIRST_STAGE = `STATUS_FIRST_STAGE ^ hold;
    held_back = hold;
    bits_held += $countones(hold);
  end

  // coupling fault in lock bank 3
  // Writing 0 to the aggressor sets every bit of the victim. In element 4 the
  // victim is written before the aggressor, so the first read to fail is the
  // last read of the march (up r0 at the top address).
  bit fault_armed = 0;

  always @(posedge dispatch_tb.core_clk)
    if (fault_armed && `LOCK_BANK_3.ce_in && `LOCK_BANK_3.we_in && `LOCK_BANK_3.addr_in == AGGRESSOR &&
        `LOCK_BANK_3.wd_in == '0)
      `LOCK_BANK_3.memory[VICTIM] <= '1;

  // every capture of every BIST register
  // A word with fail at 0 has address 0, and one with fail at 1 has the
  // faulty engine's victim. While done_needs_fail is set, done once the pass
  // has started comes only with that fail.
  bit done_needs_fail = 0;
  bit pass_started = 0;
  bit done_seen = 0;
  bit fail_seen = 0;
  longint captures = 0;

  function automatic void check_capture(int engine, bit [15:0] captured);
    bit done = captured[3];
    bit fail = captured[4];
    bit [7:0] address = captured[15:8];
    captures++;
    if (fail ? engine != ENGINE || address != VICTIM : address != 0)
      dispatch_tb.fail($sformatf("BIST register %0d captured fail %0b with address %h", engine, fail, address),
                       "status capture address");
    if (engine != ENGINE)
      return;
    if (!done)
      pass_started = 1;
    if (pass_started && done && done_needs_fail && !fail)
      dispatch_tb.fail($sformatf("BIST register %0d captured done without the fail of its pass", engine),
                       "status capture done");
    if (pass_started && done)
      done_seen = 1;
    if (pass_started && fail)
      fail_seen = 1;
  endfunction

  for (genvar engine = 0; engine < 11; engine++) begin : g_capture
    always @(posedge dispatch_tb.tck)
      if (dispatch_tb.dut.u_ijtag_network.g_bist_reg[engine].u_bist_reg.capture) begin
        #(1.0);
        check_capture(engine, dispatch_tb.dut.u_ijtag_network.g_bist_reg[engine].u_bist_reg.shift_register);
      end
  end

  // capture at every tck edge
  task automatic capture_on();
    @(negedge dispatch_tb.tck);
    dispatch_tb.ijtag_select = 1;
    dispatch_tb.ijtag_capture = 1;
  endtask

  task automatic capture_off();
    repeat (8) @(negedge dispatch_tb.tck);
    dispatch_tb.ijtag_capture = 0;
    dispatch_tb.ijtag_select = 0;
  endtask

  task automatic wait_captured(bit fail);
    int edges = 0;
    while (!(fail ? fail_seen : done_seen) && edges < EDGE_LIMIT) begin
      @(negedge dispatch_tb.tck);
      edges++;
    end
    if (!(fail ? fail_seen : done_seen))
      dispatch_tb.fail($sformatf("BIST register %0d: %s not captured in %0d tck cycles", ENGINE,
                                 fail ? "fail" : "done", EDGE_LIMIT));
  endtask

  task automatic expect_status(bit [15:0] status, bit busy, string when);
    if (status[2] != busy || !status[3] || !status[4] || status[15:8] != VICTIM)
      dispatch_tb.fail($sformatf("BIST register %0d %s: busy %0b done %0b fail %0b address %h, expected busy %0b",
                                 ENGINE, when, status[2], status[3], status[4], status[15:8], busy));
  endtask

  task automatic stop_run();
    longint seen;
    dispatch_tb.bist_set('0, '0);
    fault_armed = 0;
    dispatch_tb.wait_status(amdu_model::STATUS_BIST_ACTIVE, 0, 20000, seen);
  endtask

  // single run whose last read is the first to fail
  task automatic last_read_fails();
    bit [15:0] status;
    done_needs_fail = 1;
    pass_started = 0;
    done_seen = 0;
    fault_armed = 1;
    dispatch_tb.bist_set(11'h1 << ENGINE, '0);
    capture_on();
    wait_captured(0);
    capture_off();
    dispatch_tb.engine_status(ENGINE, status);
    expect_status(status, 0, "after a single run");
    stop_run();
  endtask

  // continuous run that fails after done is set
  task automatic fail_after_done();
    bit [15:0] status;
    done_needs_fail = 0;
    pass_started = 0;
    done_seen = 0;
    dispatch_tb.bist_set(11'h1 << ENGINE, 11'h1 << ENGINE);
    capture_on();
    wait_captured(0);
    fail_seen = 0;
    fault_armed = 1;
    wait_captured(1);
    capture_off();
    dispatch_tb.engine_status(ENGINE, status);
    expect_status(status, 1, "in a continuous run");
    stop_run();
  endtask

  task automatic run_cases();
    longint first_capture = captures;
    longint first_held = bits_held;
    dispatch_tb.network_write(1, 0);
    last_read_fails();
    fail_after_done();
    dispatch_tb.note($sformatf("status crossing cases: %0d captures, %0d status bits one tck edge late",
                               captures - first_capture, bits_held - first_held));
    dispatch_tb.note($sformatf("status crossing: %0d captures checked in all", captures));
  endtask

  `undef STATUS_FIRST_STAGE
  `undef LOCK_BANK_3

`else

  // The cases reach inside the design, so only an RTL build with
  // SYNCHRONIZER_SKEW defined has them.
  task automatic run_cases();
    dispatch_tb.note("status crossing cases not built, SYNCHRONIZER_SKEW is not defined");
  endtask

`endif

endmodule
