`timescale 1ns / 1ps

module lock_tb;

  logic core_clk = 0;
  logic ctl_clk = 0;
  logic tck = 0;
  logic core_rst_n = 0;
  logic ctl_rst_n = 0;
  logic tck_rst_n = 0;
  logic [63:0] lock_key;
  logic [255:0] msg_in_tdata = '0;
  logic msg_in_tvalid = 0;
  logic msg_in_tready;
  logic msg_in_tlast = 1;
  logic [255:0] reply_out_tdata;
  logic reply_out_tvalid;
  logic reply_out_tready = 1;
  logic reply_out_tlast;
  logic mem_req_valid;
  logic mem_req_ready = 1;
  logic mem_req_write;
  logic [47:0] mem_req_addr;
  logic [127:0] mem_req_wdata;
  logic [15:0] mem_req_wstrb;
  logic [7:0] mem_req_tag;
  logic mem_rsp_valid = 0;
  logic mem_rsp_ready;
  logic [127:0] mem_rsp_data = '0;
  logic [7:0] mem_rsp_tag = '0;
  logic [511:0] nbr_in_data = '0;
  logic nbr_in_valid = 0;
  logic [511:0] nbr_out_data;
  logic nbr_out_valid;
  logic [15:0] axil_awaddr = '0;
  logic axil_awvalid = 0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 0;
  logic [15:0] axil_araddr = '0;
  logic axil_arvalid = 0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 0;
  logic ijtag_select = 0;
  logic ijtag_capture = 0;
  logic ijtag_shift = 0;
  logic ijtag_update = 0;
  logic ijtag_si = 0;
  logic ijtag_so;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dispatch_top dut (.*);

  localparam int KEY_BITS = 64;
  localparam int BIST_BITS = 16;
  localparam int CORE_RESET_CYCLES = 72;
  localparam int CTL_RESET_CYCLES = 4;
  localparam int TCK_RESET_CYCLES = 2;
  localparam int MAX_SHIFT = 8192;
  localparam bit [15:0] REG_CONTROL = 16'h0008;
  localparam bit [15:0] REG_STATUS = 16'h000c;
  localparam bit [15:0] REG_EXEC_LIMIT = 16'h0010;

  string test_name;
  integer chain_length;
  integer flush_margin;
  integer failures = 0;
  longint cycle = 0;

  function automatic void fail(input string reason);
    $display("LOCK FAIL %s at %0.3f ns: %s", test_name, $realtime, reason);
    $fflush();
    failures++;
  endfunction

  function automatic void note(input string text);
    $display("%s: %s", test_name, text);
    $fflush();
  endfunction

  // clocks
  // ctl_clk is core_clk divided by two, rising edges aligned; in shift both
  // run at the shift period, as in the shift mode's constraints
  bit  shift_clocks = 0;
  real functional_half = 0.5555;
  real half_period = 0.5555;
  event core_fall;
  event ctl_tick;

  initial begin
    #(half_period);
    forever begin
      core_clk = 1;
      if (shift_clocks)
        ctl_clk = 1;
      else
        ctl_clk = !ctl_clk;
      #(half_period);
      core_clk = 0;
      if (shift_clocks)
        ctl_clk = 0;
      cycle = cycle + 1;
      ->core_fall;
      if (ctl_clk || shift_clocks)
        ->ctl_tick;
      #(half_period);
    end
  end

  // tck is asynchronous, so its first edge is placed at an odd offset
  initial begin
    #(7.37);
    forever begin
      tck = 1;
      #(10.0);
      tck = 0;
      #(10.0);
    end
  end

  integer tck_rises = 0;
  always @(posedge tck)
    tck_rises <= tck_rises + 1;

  task automatic core_cycles(input integer count);
    repeat (count) @(core_fall);
  endtask

  task automatic set_shift_clocks(input bit on);
    @(core_fall);
    shift_clocks = on;
    half_period = on ? 5.0 : functional_half;
    @(core_fall);
  endtask

  // resets, each at its minimum length
  task automatic core_reset_pulse();
    integer first_rise;
    @(core_fall);
    core_rst_n = 0;
    first_rise = tck_rises;
    core_cycles(CORE_RESET_CYCLES);
    while (tck_rises - first_rise < 3)
      @(core_fall);
    core_rst_n = 1;
  endtask

  task automatic ctl_reset_pulse();
    @(ctl_tick);
    ctl_rst_n = 0;
    repeat (CTL_RESET_CYCLES) @(ctl_tick);
    ctl_rst_n = 1;
  endtask

  // AXI4-Lite master, one access at a time, address and data together
  task automatic axil_write(input bit [15:0] address, input bit [31:0] data);
    integer waited = 0;
    bit address_taken;
    bit data_taken;
    bit answered = 0;
    @(ctl_tick);
    axil_awaddr = address;
    axil_awvalid = 1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_wvalid = 1;
    axil_bready = 1;
    while (!answered) begin
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      if (axil_bvalid && axil_bready) begin
        answered = 1;
        if (axil_bresp != 2'b00)
          fail($sformatf("write of %h to %h answered %0d", data, address, axil_bresp));
      end
      @(ctl_tick);
      if (address_taken)
        axil_awvalid = 0;
      if (data_taken)
        axil_wvalid = 0;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("write to %h got no response", address));
        answered = 1;
      end
    end
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_bready = 0;
  endtask

  task automatic axil_read(input bit [15:0] address, output bit [31:0] data);
    integer waited = 0;
    bit address_taken;
    bit answered = 0;
    @(ctl_tick);
    axil_araddr = address;
    axil_arvalid = 1;
    axil_rready = 1;
    data = '0;
    while (!answered) begin
      address_taken = axil_arvalid && axil_arready;
      if (axil_rvalid && axil_rready) begin
        data = axil_rdata;
        answered = 1;
      end
      @(ctl_tick);
      if (address_taken)
        axil_arvalid = 0;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("read of %h got no response", address));
        answered = 1;
      end
    end
    axil_arvalid = 0;
    axil_rready = 0;
  endtask

  task automatic wait_init();
    bit [31:0] status;
    integer polls = 0;
    status = 32'h2;
    while (status[1] && polls < 200) begin
      axil_read(REG_STATUS, status);
      polls++;
    end
    if (status[1])
      fail($sformatf("STATUS.init_busy still set (STATUS %h)", status));
  endtask

  // IEEE 1687 host, driving on the falling edge of tck; the element nearest
  // ijtag_so is shifted first
  bit scan_bits [0:511];
  bit seen_bits [0:511];
  integer scan_length;
  bit sib_open = 0;
  bit lsib_open = 0;
  bit trap_sprung = 0;
  bit trap_write = 0;
  bit [63:0] key_write = '0;
  bit [63:0] key_register = '0;

  task automatic ijtag_scan(input bit do_update);
    @(negedge tck);
    ijtag_select = 1;
    ijtag_capture = 1;
    @(negedge tck);
    ijtag_capture = 0;
    for (integer j = 0; j < scan_length; j++) begin
      ijtag_shift = 1;
      ijtag_si = scan_bits[j];
      seen_bits[j] = ijtag_so;
      @(negedge tck);
    end
    ijtag_shift = 0;
    ijtag_update = do_update;
    @(negedge tck);
    ijtag_update = 0;
    ijtag_select = 0;
  endtask

  task automatic tck_reset_pulse();
    @(negedge tck);
    tck_rst_n = 0;
    repeat (TCK_RESET_CYCLES) @(negedge tck);
    tck_rst_n = 1;
    sib_open = 0;
    lsib_open = 0;
    key_register = '0;
  endtask

  task automatic network_write(input bit sib_bit, input bit lsib_bit);
    scan_length = 0;
    if (lsib_open)
      for (integer b = 0; b < 5 * BIST_BITS; b++) begin
        scan_bits[scan_length] = 0;
        scan_length++;
      end
    scan_bits[scan_length] = lsib_bit;
    scan_length++;
    if (sib_open) begin
      for (integer b = 0; b < 6 * BIST_BITS; b++) begin
        scan_bits[scan_length] = 0;
        scan_length++;
      end
      for (integer b = 0; b < KEY_BITS; b++) begin
        scan_bits[scan_length] = key_write[b];
        scan_length++;
      end
    end
    scan_bits[scan_length] = sib_bit;
    scan_length++;
    scan_bits[scan_length] = trap_write;
    scan_length++;
    ijtag_scan(1);
    if (sib_open)
      key_register = key_write;
    if (trap_write || (lsib_bit && key_register != lock_key))
      trap_sprung = 1;
    lsib_open = lsib_bit && key_register == lock_key && !trap_sprung;
    sib_open = sib_bit;
  endtask

  function automatic integer expected_path();
    return 3 + (sib_open ? KEY_BITS + 6 * BIST_BITS : 0) + (lsib_open ? 5 * BIST_BITS : 0);
  endfunction

  // the path is measured with a marker, so that it shows which segments
  // are open without trusting the bench's own state
  task automatic check_path(input string when, input integer expected);
    bit [31:0] marker = 32'hc5a3_96e1;
    integer found = -1;
    bit match;
    scan_length = 0;
    for (integer b = 0; b < 32; b++) begin
      scan_bits[scan_length] = marker[b];
      scan_length++;
    end
    while (scan_length < expected + 40) begin
      scan_bits[scan_length] = 0;
      scan_length++;
    end
    ijtag_scan(0);
    for (integer j = 0; j + 32 <= scan_length && found < 0; j++) begin
      match = 1;
      for (integer b = 0; b < 32; b++)
        if (seen_bits[j + b] !== marker[b])
          match = 0;
      if (match)
        found = j;
    end
    if (found != expected)
      fail($sformatf("IEEE 1687 path %s is %0d bits, expected %0d", when, found, expected));
    else
      note($sformatf("IEEE 1687 path %s: %0d bits", when, found));
  endtask

  // the key goes in with the SIB closing at the same update, so that the
  // path left is 3 bits with the locking SIB shut and 83 with it open
  task automatic try_key(input string when, input bit opens);
    if (!sib_open)
      network_write(1, 0);
    key_write = lock_key;
    network_write(0, 1);
    check_path(when, opens ? 83 : 3);
  endtask

  // tables, as a list of register writes: each line an address and a word
  bit [47:0] table_writes [0:1023];
  integer loop_handlers;

  task automatic load_tables();
    integer count = 0;
    axil_write(REG_EXEC_LIMIT, 32'd16000);
    while (count < 1024 && table_writes[count][47:32] != 16'hffff) begin
      axil_write(table_writes[count][47:32], table_writes[count][31:0]);
      count++;
    end
    axil_write(REG_CONTROL, 32'h3);
    note($sformatf("tables loaded: %0d words", count));
  endtask

  // traffic: one long loop a lane, each message on its own handler
  integer sent = 0;
  integer replies = 0;

  always @(core_fall)
    if (reply_out_tvalid === 1'b1 && reply_out_tready)
      replies <= replies + 1;

  task automatic send(input integer handler, input longint iterations);
    @(core_fall);
    msg_in_tdata = {64'h0, 64'h0, 64'(iterations), {14'h0, 34'(sent * 64 + 3), 8'h0, 8'(handler)}};
    msg_in_tvalid = 1;
    msg_in_tlast = 1;
    do
      @(core_fall);
    while (msg_in_tready !== 1'b1);
    @(core_fall);
    msg_in_tvalid = 0;
    sent++;
  endtask

  task automatic run_traffic(input integer messages);
    for (integer m = 0; m < messages; m++)
      send(m % loop_handlers, 64'd100000);
    core_cycles(300);
  endtask

  // output ports in every cycle of test mode, for the search for table words
  integer ports_dump;
  bit dumping = 0;

  always @(core_fall)
    if (dumping)
      $fwrite(ports_dump, "%0d %h %h %h %h %h %h %h\n", cycle, reply_out_tdata, mem_req_addr, mem_req_wdata,
              mem_req_tag, axil_rdata, nbr_out_data, scan_out);

  // scan: every chain is shifted together; a line of the unload file holds
  // scan_out before each shift, and a line of the load file scan_in
  bit [15:0] load_pattern [0:MAX_SHIFT-1];

  task automatic unload(input string file, input integer shifts, input string pattern);
    integer dump;
    for (integer t = 0; t < shifts; t++)
      load_pattern[t] = '0;
    if (pattern != "")
      $readmemb(pattern, load_pattern, 0, shifts - 1);
    dump = $fopen(file, "w");
    @(core_fall);
    scan_en = 1;
    for (integer t = 0; t < shifts; t++) begin
      scan_in = load_pattern[t];
      #4.0;
      $fwrite(dump, "%b %b\n", scan_in, scan_out);
      @(core_fall);
    end
    scan_en = 0;
    scan_in = '0;
    $fclose(dump);
  endtask

  task automatic capture_clocks(input integer count);
    @(core_fall);
    scan_en = 0;
    core_cycles(count);
  endtask

  task automatic power_up();
    lock_key = {64{1'b0}};
    for (integer b = 0; b < 32; b++) begin
      lock_key[32 + b] = b[0] ^ b[2] ^ b[3];
      lock_key[31 - b] = b[0] ^ b[2] ^ b[3];
    end
    fork
      core_reset_pulse();
      ctl_reset_pulse();
      tck_reset_pulse();
    join
    trap_sprung = 0;
    core_cycles(300);
    wait_init();
  endtask

  // the test_mode change resets the core for 16 cycles and ignores scan_en
  // meanwhile, so the bench waits 32 cycles before it shifts
  task automatic enter_test_mode();
    @(core_fall);
    test_mode = 1;
    core_cycles(32);
  endtask

  task automatic leave_test_mode();
    @(core_fall);
    test_mode = 0;
    core_cycles(64);
  endtask

  // On the RTL, which has no chains, an unload is stood in for by a dump of
  // every signal at the point where it would start. The run ends there.
  string snapshot_name;

  task automatic snapshot(input string name);
    if (snapshot_name == name) begin
      $dumpfile("snapshot.vcd");
      $dumpvars(0, dut);
      core_cycles(1);
      $display("LOCK SNAPSHOT %s", name);
      $fclose(ports_dump);
      $finish;
    end
  endtask

  task automatic test_r8();
    bit [31:0] status;
    power_up();
    load_tables();
    run_traffic(32);
    axil_read(REG_STATUS, status);
    if (status[4])
      fail("no lane is busy after the traffic started");
    note($sformatf("%0d messages sent, %0d replies, STATUS %h", sent, replies, status));

    // the locking SIB is shut: traffic stops at the test_mode change, and
    // nothing that is unloaded, captured or seen at a port may be a table word
    dumping = 1;
    enter_test_mode();
    set_shift_clocks(1);
    if (chain_length > 0) begin
      unload("unload_shut.txt", chain_length, "row_read.mem");
      capture_clocks(2);
      unload("unload_capture.txt", chain_length, "");
    end else begin
      core_cycles(40);
      capture_clocks(2);
      snapshot("shut");
    end
    set_shift_clocks(0);
    leave_test_mode();
    dumping = 0;

    // a shift leaves the AXI4-Lite slave in whatever state came along the
    // chain, and only ctl_rst_n clears it
    ctl_reset_pulse();

    // the key opens the locking SIB, after which the chains carry code and
    // every chain must shift cleanly
    try_key("with the key before test mode", 1);
    axil_write(REG_CONTROL, 32'h3);
    run_traffic(32);
    enter_test_mode();
    set_shift_clocks(1);
    if (chain_length > 0)
      unload("unload_open.txt", chain_length + flush_margin, "flush.mem");
    else
      snapshot("open");
    set_shift_clocks(0);
    leave_test_mode();
  endtask

  task automatic shift_pulse();
    enter_test_mode();
    set_shift_clocks(1);
    if (chain_length > 0)
      unload("unload_trap.txt", chain_length, "");
    else begin
      @(core_fall);
      scan_en = 1;
      core_cycles(64);
      scan_en = 0;
    end
    set_shift_clocks(0);
    leave_test_mode();
  endtask

  task automatic test_r9();
    power_up();
    check_path("after reset", 3);

    // a wrong key springs the trap
    network_write(1, 0);
    check_path("with the SIB open", 163);
    key_write = lock_key ^ 64'h8000_0000_0000_0001;
    network_write(1, 1);
    if (!trap_sprung)
      fail("the bench expected the trap to spring");
    check_path("after a wrong key", 163);
    try_key("with the key after the wrong key", 0);

    // it survives tck_rst_n, a scan shift and ctl_rst_n, which also clears
    // the AXI4-Lite state that the shift left
    tck_reset_pulse();
    check_path("after tck_rst_n", 3);
    try_key("with the key after tck_rst_n", 0);
    shift_pulse();
    try_key("with the key after a scan shift", 0);
    ctl_reset_pulse();
    core_cycles(20);
    try_key("with the key after ctl_rst_n", 0);

    // only core_rst_n clears it, and the key then opens the locking SIB
    core_reset_pulse();
    trap_sprung = 0;
    core_cycles(300);
    wait_init();
    try_key("with the key after core_rst_n", 1);
    enter_test_mode();
    set_shift_clocks(1);
    if (chain_length > 0)
      unload("unload_keyed.txt", chain_length + flush_margin, "flush.mem");
    set_shift_clocks(0);
    leave_test_mode();

    // the trap bit springs it too
    trap_write = 1;
    network_write(1, 0);
    trap_write = 0;
    try_key("with the key after the trap bit", 0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "r8";
    if (!$value$plusargs("chain_length=%d", chain_length))
      chain_length = 0;
    // A netlist run takes the functional clocks at the shift period, which
    // changes no cycle count and cuts the core cycles in every tck cycle.
    if ($value$plusargs("core_period_ns=%f", functional_half))
      functional_half = functional_half / 2.0;
    half_period = functional_half;
    if (!$value$plusargs("snapshot=%s", snapshot_name))
      snapshot_name = "";
    if (!$value$plusargs("flush_margin=%d", flush_margin))
      flush_margin = 100;
    if (chain_length + flush_margin > MAX_SHIFT) begin
      fail($sformatf("chains of %0d flip-flops are longer than the bench allows", chain_length));
      $finish;
    end
    for (integer w = 0; w < 1024; w++)
      table_writes[w] = {16'hffff, 32'h0};
    $readmemh("tables.mem", table_writes);
    if (!$value$plusargs("loop_handlers=%d", loop_handlers))
      loop_handlers = 8;
    ports_dump = $fopen("ports.txt", "w");
    if (test_name == "r8")
      test_r8();
    else if (test_name == "r9")
      test_r9();
    else
      fail("no such test");
    $fclose(ports_dump);
    if (failures == 0)
      $display("LOCK RUN DONE");
    else
      $display("LOCK FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

  // watchdog
  initial begin
    #(20_000_000.0);
    fail("watchdog: run still going after 20 ms");
    $finish;
  end

endmodule
