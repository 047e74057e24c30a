`timescale 1ns / 1ps

module dispatch_tb;

  import amdu_model::*;

  // design ports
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
  logic reply_out_tready = 0;
  logic reply_out_tlast;
  logic mem_req_valid;
  logic mem_req_ready = 0;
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

  // run state
  string test_name;
  real period_ns;
  longint cycle = 0;
  int failures = 0;
  bit armed = 0;
  bit arm_on_rise = 0;
  bit random_inputs = 0;
  int lanes = 4;
  int total_lanes = 32;
  int sequence_number = 1;
  dispatch_model model;
  memory_image nic;

  // a rule that breaks in many cycles is printed a few times and then counted
  int repeats[string];

  function automatic void fail(string reason, string rule = "");
    if (rule != "") begin
      if (!repeats.exists(rule))
        repeats[rule] = 0;
      repeats[rule]++;
      if (repeats[rule] > 3)
        return;
    end
    $display("BENCH FAIL %s at %0.3f ns (cycle %0d): %s", test_name, $realtime, cycle, reason);
    failures++;
    if (failures >= 60) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void report_repeats();
    foreach (repeats[rule])
      if (repeats[rule] > 3)
        $display("BENCH FAIL %s: %s broken in %0d cycles in all", test_name, rule, repeats[rule]);
  endfunction

  function automatic void note(string text);
    $display("%s: %s", test_name, text);
  endfunction

  // clocks, with the bench's own sampling points: inputs change just after a
  // rising edge (resets and modes) or in mid-cycle (everything else), and the
  // bench samples in mid-cycle, so that no bench step races a register
  event after_edge;
  event core_tick;
  event core_check;
  event ctl_tick;
  event ctl_check;
  event ctl_late_check;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high = period_ns / 2.0;
    #(high);
    forever begin
      core_clk = 1;
      ctl_clk = !ctl_clk;
      #(0.1);
      ->after_edge;
      #(high - 0.1);
      core_clk = 0;
      cycle = cycle + 1;
      ->core_tick;
      if (ctl_clk)
        ->ctl_tick;
      #(0.05);
      ->core_check;
      if (ctl_clk)
        ->ctl_check;
      else
        ->ctl_late_check;
      #(period_ns - high - 0.05);
    end
  end

  // tck is asynchronous, so its first edge is placed at an odd offset; a test
  // may lengthen one low phase by a core_clk period to move tck's edges
  // against core_clk's
  bit tck_stretch = 0;

  initial begin
    #(7.37);
    forever begin
      tck = 1;
      #(10.0);
      tck = 0;
      #(10.0);
      if (tck_stretch) begin
        tck_stretch = 0;
        #(period_ns);
      end
    end
  end

  int tck_rises = 0;
  always @(posedge tck)
    tck_rises <= tck_rises + 1;

  longint watchdog_cycles = 400000;
  always @(core_check)
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $finish;
    end

  // A scan shift in test mode moves chain bits through every scanned
  // flip-flop, the port registers included, and only the forced reset after
  // test_mode falls clears them. Replies, memory requests, readies and
  // AXI4-Lite responses are therefore not checked from the first shift until
  // 40 cycles after test_mode falls.
  bit scan_window = 0;
  longint scan_replies = 0;
  longint scan_requests = 0;

  function automatic bit scan_scrambled();
    return scan_window || (test_mode && scan_en);
  endfunction

  // message input
  bit [255:0] send_data[$];
  bit send_last[$];
  int send_gap[$];
  int gap_left = 0;
  bit beat_on = 0;
  longint accept_cycles[$];
  int accepted_total = 0;
  expected_message pending[$];
  bit alternate_on = 0;
  bit [31:0] alternate_table[256];
  bit [31:0] alternate_code[512];

  function automatic void send(bit [255:0] data, bit last = 1, int gap = 0);
    if (send_data.size() == 0 && !beat_on)
      gap_left = gap;
    send_data.push_back(data);
    send_last.push_back(last);
    send_gap.push_back(gap);
  endfunction

  function automatic void message_taken(bit [255:0] data, bit last);
    handler_result result = model.accept(data, last);
    expected_message entry = new();
    entry.id = accepted_total;
    entry.accepted = cycle;
    entry.payload = data;
    entry.received = 0;
    entry.options.push_back(result);
    if (alternate_on && last) begin
      bit [31:0] other = alternate_table[data[7:0]];
      if (model.entry_valid(other))
        entry.options.push_back(model.predict(data, other, alternate_code));
    end
    accepted_total++;
    accept_cycles.push_back(cycle);
    if (!entry.must_be_done())
      pending.push_back(entry);
  endfunction

  // a beat booked in a cycle is taken at the rising edge that ends it
  bit beat_taken = 0;

  always @(core_tick) begin
    if (beat_taken) begin
      void'(send_data.pop_front());
      void'(send_last.pop_front());
      void'(send_gap.pop_front());
      beat_on = 0;
      beat_taken = 0;
      if (send_data.size() > 0)
        gap_left = send_gap[0];
    end
    if (!beat_on && send_data.size() > 0 && !random_inputs) begin
      if (gap_left > 0)
        gap_left--;
      else
        beat_on = 1;
    end
    if (random_inputs) begin
      msg_in_tvalid = 1'($urandom);
      msg_in_tlast = 1'($urandom);
      msg_in_tdata = {8{$urandom}};
    end else begin
      msg_in_tvalid = beat_on;
      if (beat_on) begin
        msg_in_tdata = send_data[0];
        msg_in_tlast = send_last[0];
      end
      if (beat_on && msg_in_tready) begin
        beat_taken = 1;
        if (armed && !scan_scrambled())
          message_taken(send_data[0], send_last[0]);
      end
    end
  end

  // reply output
  int reply_ready_percent = 100;
  longint replies_seen = 0;
  bit reply_waiting = 0;
  bit [255:0] reply_held;
  int quiet_after_reset = 0;

  bit log_replies = 0;
  bit [63:0] reply_log[$];

  function automatic void reply_taken(bit [255:0] data, bit last);
    replies_seen++;
    if (log_replies)
      reply_log.push_back(data[127:64]);
    if (!last)
      fail("reply_out_tlast is 0 on a reply beat");
    foreach (pending[i])
      if (pending[i].may_take(data)) begin
        pending[i].take(data);
        if (pending[i].must_be_done())
          pending.delete(i);
        return;
      end
    fail($sformatf("reply matches no message still due: %h", data));
  endfunction

  always @(core_tick) begin
    if (armed && reply_waiting && quiet_after_reset == 0)
      if (!reply_out_tvalid || reply_out_tdata != reply_held)
        fail("reply_out_tvalid or data changed before the beat was taken");
    if (random_inputs)
      reply_out_tready = 1'($urandom);
    else
      reply_out_tready = ($urandom % 100) < reply_ready_percent;
    if (reply_out_tvalid && reply_out_tready && armed && !random_inputs) begin
      if (scan_scrambled())
        scan_replies++;
      else
        reply_taken(reply_out_tdata, reply_out_tlast);
    end
    reply_waiting = reply_out_tvalid && !reply_out_tready;
    reply_held = reply_out_tdata;
  end

  // NIC memory
  typedef struct {
    bit [7:0] tag;
    bit [127:0] data;
    bit [47:0] address;
    bit write;
    longint due;
    bit held;
  } response_t;

  localparam int EVENT_SHOWN = 0;
  localparam int EVENT_TAKEN = 1;
  localparam int EVENT_ANSWERED = 2;

  typedef struct {
    longint cycle;
    int kind;
    bit write;
    bit [47:0] address;
    bit [7:0] tag;
  } memory_event_t;

  response_t responses[$];
  response_t offered;
  bit offering = 0;
  longint last_due[bit [47:0]];
  bit outstanding[256];
  longint requests_taken = 0;
  int ready_percent = 100;
  longint ready_low_until = 0;
  int delay_min = 2;
  int delay_max = 12;
  bit pause_offers = 0;
  bit hold_next_store = 0;
  int hold_loads = 0;
  bit [47:0] hold_store_address;
  bit counter_watch[bit [47:0]];
  int counter_owner[bit [47:0]];
  bit log_memory = 0;
  memory_event_t memory_log[$];
  bit request_waiting = 0;
  bit [47:0] held_addr;
  bit held_write;
  bit [127:0] held_wdata;
  bit [15:0] held_wstrb;
  bit [7:0] held_tag;

  function automatic void watch_counter(bit [47:0] address);
    bit [47:0] aligned = {address[47:3], 3'b000};
    counter_watch[aligned] = 1;
    if (!counter_owner.exists(aligned))
      counter_owner[aligned] = -1;
  endfunction

  function automatic void release_counters();
    foreach (counter_owner[a])
      counter_owner[a] = -1;
  endfunction

  function automatic void request_taken(bit write, bit [47:0] address, bit [127:0] wdata, bit [15:0] wstrb,
                                        bit [7:0] tag);
    response_t response;
    bit [47:0] aligned = {address[47:3], 3'b000};
    bit [47:0] line = {address[47:4], 4'b0000};
    int delay = delay_min + int'($urandom % (delay_max - delay_min + 1));
    requests_taken++;

    if (armed) begin
      if (address[2:0] != 0)
        fail($sformatf("mem_req_addr %h is not 8-byte aligned", address));
      if (tag[7:6] != 0 || int'(tag[2:0]) >= lanes)
        fail($sformatf("mem_req_tag %h names no lane", tag));
      if (write) begin
        if (wstrb != (address[3] ? 16'hff00 : 16'h00ff))
          fail($sformatf("store to %h has wstrb %h", address, wstrb));
        if (wdata[127:64] != wdata[63:0])
          fail($sformatf("store to %h has different halves %h", address, wdata));
      end else if (wstrb != 0)
        fail($sformatf("load from %h has wstrb %h", address, wstrb));
      if (outstanding[tag])
        fail($sformatf("tag %h sent a request before its last response", tag));
      if (counter_watch.exists(aligned)) begin
        if (!write) begin
          if (counter_owner[aligned] >= 0)
            fail($sformatf("lock counter %h loaded by tag %h while tag %h holds it", aligned, tag,
                           counter_owner[aligned]));
          counter_owner[aligned] = int'(tag);
        end else if (counter_owner[aligned] != int'(tag))
          fail($sformatf("lock counter %h stored by tag %h, holder %0d", aligned, tag, counter_owner[aligned]));
      end
    end
    outstanding[tag] = 1;

    response.tag = tag;
    response.address = aligned;
    response.write = write;
    response.held = 0;
    if (write) begin
      nic.write(aligned, address[3] ? wdata[127:64] : wdata[63:0]);
      response.data = {4{$urandom}};
      if (hold_next_store && aligned == hold_store_address) begin
        response.held = 1;
        hold_next_store = 0;
      end
    end else begin
      response.data = {nic.read(line + 48'd8), nic.read(line)};
      if (hold_loads > 0) begin
        response.held = 1;
        hold_loads--;
      end
    end
    response.due = cycle + delay;
    if (last_due.exists(aligned) && last_due[aligned] >= response.due)
      response.due = last_due[aligned] + 1;
    last_due[aligned] = response.due;
    responses.push_back(response);
    if (log_memory)
      memory_log.push_back('{cycle, EVENT_TAKEN, write, aligned, tag});
  endfunction

  function automatic void response_given(response_t response);
    outstanding[response.tag] = 0;
    if (response.write && counter_watch.exists(response.address) &&
        counter_owner[response.address] == int'(response.tag))
      counter_owner[response.address] = -1;
    if (log_memory)
      memory_log.push_back('{cycle - 1, EVENT_ANSWERED, response.write, response.address, response.tag});
  endfunction

  function automatic void release_held_store();
    foreach (responses[i])
      if (responses[i].held) begin
        responses[i].held = 0;
        responses[i].due = cycle;
      end
  endfunction

  bit response_booked = 0;

  always @(core_tick) begin
    int pick;

    // a response booked last cycle was taken at its end
    if (response_booked) begin
      if (offering)
        response_given(offered);
      offering = 0;
      response_booked = 0;
    end

    // a waiting request must not change
    if (armed && request_waiting && quiet_after_reset == 0)
      if (!mem_req_valid || mem_req_addr != held_addr || mem_req_write != held_write ||
          mem_req_wdata != held_wdata || mem_req_wstrb != held_wstrb || mem_req_tag != held_tag)
        fail("memory request changed before it was taken");
    if (log_memory && mem_req_valid && !request_waiting && !scan_scrambled())
      memory_log.push_back('{cycle, EVENT_SHOWN, mem_req_write, {mem_req_addr[47:3], 3'b000}, mem_req_tag});

    // request handshake
    if (random_inputs)
      mem_req_ready = 1'($urandom);
    else
      mem_req_ready = cycle >= ready_low_until && ($urandom % 100) < ready_percent;
    if (mem_req_valid && mem_req_ready) begin
      if (scan_scrambled())
        scan_requests++;
      else
        request_taken(mem_req_write, mem_req_addr, mem_req_wdata, mem_req_wstrb, mem_req_tag);
    end
    request_waiting = mem_req_valid && !mem_req_ready;
    held_addr = mem_req_addr;
    held_write = mem_req_write;
    held_wdata = mem_req_wdata;
    held_wstrb = mem_req_wstrb;
    held_tag = mem_req_tag;

    // the earliest response due, one a cycle
    if (!offering && !pause_offers) begin
      pick = -1;
      foreach (responses[i])
        if (!responses[i].held && responses[i].due <= cycle && (pick < 0 || responses[i].due < responses[pick].due))
          pick = i;
      if (pick >= 0) begin
        offered = responses[pick];
        responses.delete(pick);
        offering = 1;
        mem_rsp_valid = 1;
        mem_rsp_tag = offered.tag;
        mem_rsp_data = offered.data;
      end else if (random_inputs) begin
        mem_rsp_valid = 1'($urandom);
        mem_rsp_tag = 8'($urandom);
        mem_rsp_data = {4{$urandom}};
      end else
        mem_rsp_valid = 0;
    end else if (!offering)
      mem_rsp_valid = 0;
    if (mem_rsp_valid && mem_rsp_ready)
      response_booked = 1;
  end

  // neighbor bus: what leaves in a cycle entered two cycles earlier
  bit [512:0] nbr_history[2];
  int nbr_filled = 0;
  bit nbr_toggle = 0;
  bit [511:0] nbr_pattern;
  int shift_recent = 0;

  always @(core_tick) begin
    bit [512:0] next;
    if (nbr_filled >= 2 && shift_recent == 0 && nbr_history[1] != {nbr_out_valid, nbr_out_data})
      fail($sformatf("neighbor bus lost a beat: sent valid %0b data %h, seen valid %0b data %h",
                     nbr_history[1][512], nbr_history[1][511:0], nbr_out_valid, nbr_out_data));
    if (test_mode && scan_en)
      shift_recent = 3;
    else if (shift_recent > 0)
      shift_recent--;
    if (nbr_toggle) begin
      nbr_pattern = ~nbr_pattern;
      next = {1'b1, nbr_pattern};
    end else
      next = {1'($urandom), {16{$urandom}}};
    nbr_history[1] = nbr_history[0];
    nbr_history[0] = next;
    if (nbr_filled < 2)
      nbr_filled++;
    nbr_in_valid = next[512];
    nbr_in_data = next[511:0];
  end

  // reset rules at the ports
  longint core_rise_cycle = -100000;
  bit core_low_seen = 0;
  bit ctl_low_seen = 0;
  bit test_mode_before = 0;
  int test_mode_quiet = 0;

  function automatic void core_reset_ended();
    pending = {};
    model.clear_counters();
    model.exec_limit = EXEC_LIMIT_RESET;
    model.memory = nic.copy();
    release_counters();
    core_rise_cycle = cycle;
  endfunction

  // The readies of msg_in, mem_rsp and AXI4-Lite are registered, so each
  // rule takes a reset pin as sampled at the last edge of its clock.
  bit core_low_at_core_edge = 1;
  bit core_low_at_ctl_edge = 1;
  bit ctl_low_at_ctl_edge = 1;

  always @(posedge core_clk)
    core_low_at_core_edge <= !core_rst_n;

  always @(posedge ctl_clk) begin
    core_low_at_ctl_edge <= !core_rst_n;
    ctl_low_at_ctl_edge <= !ctl_rst_n;
  end

  always @(core_check) begin
    longint since;
    if (test_mode != test_mode_before)
      test_mode_quiet = 40;
    else if (test_mode_quiet > 0)
      test_mode_quiet--;
    test_mode_before = test_mode;
    if (test_mode && scan_en)
      scan_window = 1;
    else if (!test_mode && test_mode_quiet == 0)
      scan_window = 0;

    if (!core_rst_n) begin
      core_low_seen = 1;
      quiet_after_reset = 8;
    end else if (core_low_seen) begin
      core_low_seen = 0;
      if (armed)
        core_reset_ended();
    end else if (quiet_after_reset > 0 && test_mode_quiet == 0)
      quiet_after_reset--;
    if (test_mode_quiet > 0 || scan_window)
      quiet_after_reset = 8;

    since = cycle - core_rise_cycle;
    if (armed && !random_inputs && !scan_window) begin
      if (core_low_at_core_edge) begin
        if (msg_in_tready)
          fail($sformatf("msg_in_tready is 1 after an edge that sampled core_rst_n low (tvalid %0b)", msg_in_tvalid),
               "msg_in_tready in core reset");
        if (mem_rsp_ready)
          fail($sformatf("mem_rsp_ready is 1 after an edge that sampled core_rst_n low (valid %0b)", mem_rsp_valid),
               "mem_rsp_ready in core reset");
      end else if (!mem_rsp_ready && test_mode_quiet == 0 && !test_mode)
        fail("mem_rsp_ready is 0 after an edge that sampled core_rst_n high", "mem_rsp_ready low out of reset");
      if (core_rst_n && since >= 0 && since < DRAIN_CYCLES) begin
        if (mem_req_valid)
          fail($sformatf("mem_req_valid in cycle %0d of the drain window", since), "request in drain window");
        if (msg_in_tready)
          fail($sformatf("msg_in_tready in cycle %0d of the drain window", since), "tready in drain window");
        if (reply_out_tvalid)
          fail($sformatf("reply_out_tvalid in cycle %0d after core reset", since), "reply after reset");
      end
    end
  end

  // AXI4-Lite readies in reset, checked in both core_clk cycles of a ctl_clk cycle
  function automatic void check_axil_ready_in_reset();
    bit ctl_reset = !ctl_rst_n && ctl_low_at_ctl_edge;
    bit core_reset = !core_rst_n && core_low_at_ctl_edge;
    if (armed && !random_inputs && !scan_scrambled() && (ctl_reset || core_reset))
      if (axil_awready || axil_wready || axil_arready)
        fail($sformatf("AXI4-Lite ready while %s is low: awready %0b wready %0b arready %0b (valids %0b%0b%0b)",
                       ctl_reset ? "ctl_rst_n" : "core_rst_n", axil_awready, axil_wready, axil_arready,
                       axil_awvalid, axil_wvalid, axil_arvalid), "AXI4-Lite ready in reset");
  endfunction

  always @(ctl_check)
    check_axil_ready_in_reset();

  // other AXI4-Lite rules, checked in the second core_clk cycle of each ctl_clk cycle
  always @(ctl_late_check) begin
    check_axil_ready_in_reset();
    if (armed && !random_inputs) begin
      if (ctl_rst_n && axil_bvalid && !axil_bready && !scan_scrambled())
        fail("axil_bvalid with no write waiting", "write response with no write");
      if (ctl_rst_n && axil_rvalid && !axil_rready && !scan_scrambled())
        fail("axil_rvalid with no read waiting", "read response with no read");
      if (!ctl_rst_n)
        ctl_low_seen = 1;
      else if (ctl_low_seen) begin
        ctl_low_seen = 0;
        if ((axil_bvalid || axil_rvalid) && !scan_scrambled())
          fail("AXI4-Lite response in the first cycle after ctl_rst_n");
      end
    end
  end

  // resets
  task automatic ctl_edge();
    do
      @(after_edge);
    while (!ctl_clk);
  endtask

  task automatic core_reset_pulse(int cycles, bit aligned = 0);
    int first_rise;
    if (!aligned)
      @(after_edge);
    core_rst_n = 0;
    first_rise = tck_rises;
    repeat (cycles) @(after_edge);
    while (tck_rises - first_rise < 3)
      @(after_edge);
    if (arm_on_rise)
      armed = 1;
    core_rst_n = 1;
    trap_sprung = 0;
  endtask

  task automatic ctl_reset_pulse(int cycles);
    ctl_edge();
    ctl_rst_n = 0;
    repeat (cycles) ctl_edge();
    ctl_rst_n = 1;
  endtask

  task automatic tck_reset_pulse(int cycles);
    @(negedge tck);
    tck_rst_n = 0;
    repeat (cycles) @(negedge tck);
    tck_rst_n = 1;
    sib_open = 0;
    lsib_open = 0;
    key_register = '0;
    for (int e = 0; e < 11; e++)
      bist_write[e] = '0;
  endtask

  // AXI4-Lite master
  bit axil_lock = 0;

  // a handshake booked in a cycle completes at the ctl_clk edge that ends it
  int axil_timeouts = 0;

  always @(ctl_check)
    if (axil_timeouts >= 3) begin
      fail("AXI4-Lite port no longer answers, run stopped");
      report_repeats();
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $finish;
    end

  task automatic axil_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                            output bit [1:0] response, output bit answered, input bit aligned = 0);
    int waited = 0;
    bit address_taken;
    bit data_taken;
    while (axil_lock)
      @(ctl_tick);
    axil_lock = 1;
    if (!aligned)
      @(ctl_tick);
    axil_awaddr = address;
    axil_awvalid = 1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1;
    axil_bready = 1;
    answered = 0;
    response = 0;
    forever begin
      if (!ctl_rst_n)
        break;
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      if (axil_bvalid && axil_bready) begin
        response = axil_bresp;
        answered = 1;
      end
      @(ctl_tick);
      if (address_taken)
        axil_awvalid = 0;
      if (data_taken)
        axil_wvalid = 0;
      if (answered)
        break;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("AXI4-Lite write to %h got no response", address));
        axil_timeouts++;
        break;
      end
    end
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_bready = 0;
    axil_lock = 0;
  endtask

  task automatic axil_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                           output bit answered, input bit aligned = 0);
    int waited = 0;
    bit address_taken;
    while (axil_lock)
      @(ctl_tick);
    axil_lock = 1;
    if (!aligned)
      @(ctl_tick);
    axil_araddr = address;
    axil_arvalid = 1;
    axil_rready = 1;
    answered = 0;
    response = 0;
    data = 0;
    forever begin
      if (!ctl_rst_n)
        break;
      address_taken = axil_arvalid && axil_arready;
      if (axil_rvalid && axil_rready) begin
        data = axil_rdata;
        response = axil_rresp;
        answered = 1;
      end
      @(ctl_tick);
      if (address_taken)
        axil_arvalid = 0;
      if (answered)
        break;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("AXI4-Lite read of %h got no response", address));
        axil_timeouts++;
        break;
      end
    end
    axil_arvalid = 0;
    axil_rready = 0;
    axil_lock = 0;
  endtask

  // one process carries out every register access, so that the AXI4-Lite
  // sequence is built once and not at every call
  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit aligned;
  } access_t;

  access_t access_queue[$];
  int accesses_asked = 0;
  int accesses_done = 0;
  bit [31:0] access_data;
  bit [1:0] access_response;
  bit access_answered;

  initial
    forever begin
      access_t access;
      wait (access_queue.size() > 0);
      access = access_queue.pop_front();
      if (access.write)
        axil_write(access.address, access.data, access.strobe, access_response, access_answered, access.aligned);
      else
        axil_read(access.address, access_data, access_response, access_answered, access.aligned);
      accesses_done++;
    end

  task automatic register_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                                 input bit [3:0] strobe, output bit [31:0] read_data, output bit [1:0] response,
                                 output bit answered, input bit aligned = 0);
    int ticket = accesses_asked;
    accesses_asked++;
    access_queue.push_back('{write, address, data, strobe, aligned});
    wait (accesses_done > ticket);
    read_data = access_data;
    response = access_response;
    answered = access_answered;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit [1:0] response;
    bit answered;
    register_access(1, address, data, 4'hf, ignored, response, answered);
    if (answered && response != 2'b00)
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
    if (address == REG_EXEC_LIMIT)
      model.exec_limit = int'(data[15:0]);
    if (address >= REG_HANDLER && address < REG_UCODE)
      model.handler_table[(address - REG_HANDLER) >> 2] = data;
    if (address >= REG_UCODE && address < 16'h1000)
      model.microcode[(address - REG_UCODE) >> 2] = data;
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit answered;
    register_access(0, address, '0, '0, data, response, answered);
    if (answered && response != 2'b00)
      fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  task automatic wait_status(int bit_index, bit value, int timeout, output longint seen);
    bit [31:0] status;
    longint start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] == value) begin
        seen = cycle;
        return;
      end
      if (cycle - start > timeout) begin
        fail($sformatf("STATUS bit %0d did not become %0b within %0d cycles (STATUS %h)", bit_index, value,
                       timeout, status));
        seen = cycle;
        return;
      end
    end
  endtask

  // IEEE 1687 host
  bit scan_in_bits[$];
  bit scan_out_bits[$];
  bit scan_aborted = 0;
  bit sib_open = 0;
  bit lsib_open = 0;
  bit trap_sprung = 0;
  bit [63:0] key_register = '0;
  bit [15:0] bist_write[11];
  bit [15:0] bist_read[11];
  bit [63:0] key_write;
  bit trap_write = 0;
  string engine_name[11] = '{"queue", "reply", "lock0", "lock1", "lock2", "lock3", "handler", "ucode0", "ucode1",
                             "ucode2", "ucode3"};

  // bit of the scan in progress on ijtag_si, and the time of the last update edge
  int scan_position = -1;
  realtime update_edge_time = 0;

  always @(posedge tck)
    if (ijtag_select && ijtag_update)
      update_edge_time = $realtime;

  task automatic ijtag_scan(bit do_update);
    int length = scan_in_bits.size();
    scan_out_bits = {};
    scan_aborted = 0;
    @(negedge tck);
    ijtag_select = 1;
    ijtag_capture = 1;
    @(negedge tck);
    ijtag_capture = 0;
    for (int j = 0; j < length; j++) begin
      scan_position = j;
      ijtag_shift = 1;
      ijtag_si = scan_in_bits[j];
      scan_out_bits.push_back(ijtag_so);
      @(negedge tck);
      if (!tck_rst_n) begin
        ijtag_shift = 0;
        ijtag_select = 0;
        scan_aborted = 1;
        return;
      end
    end
    scan_position = -1;
    ijtag_shift = 0;
    ijtag_update = do_update;
    @(negedge tck);
    ijtag_update = 0;
    ijtag_select = 0;
  endtask

  // the element nearest ijtag_so is shifted first
  function automatic void build_scan(bit sib_bit, bit lsib_bit);
    scan_in_bits = {};
    if (lsib_open)
      for (int e = 10; e >= 6; e--)
        for (int b = 0; b < BIST_BITS; b++)
          scan_in_bits.push_back(bist_write[e][b]);
    scan_in_bits.push_back(lsib_bit);
    if (sib_open) begin
      for (int e = 5; e >= 0; e--)
        for (int b = 0; b < BIST_BITS; b++)
          scan_in_bits.push_back(bist_write[e][b]);
      for (int b = 0; b < KEY_BITS; b++)
        scan_in_bits.push_back(key_write[b]);
    end
    scan_in_bits.push_back(sib_bit);
    scan_in_bits.push_back(trap_write);
  endfunction

  function automatic void parse_scan();
    int p = 0;
    if (lsib_open)
      for (int e = 10; e >= 6; e--)
        for (int b = 0; b < BIST_BITS; b++)
          bist_read[e][b] = scan_out_bits[p++];
    p++;
    if (sib_open)
      for (int e = 5; e >= 0; e--)
        for (int b = 0; b < BIST_BITS; b++)
          bist_read[e][b] = scan_out_bits[p++];
  endfunction

  // expected network state after an update
  function automatic void network_updated(bit sib_bit, bit lsib_bit);
    if (sib_open)
      key_register = key_write;
    if (trap_write || (lsib_bit && key_register != lock_key))
      trap_sprung = 1;
    lsib_open = lsib_bit && key_register == lock_key && !trap_sprung;
    sib_open = sib_bit;
  endfunction

  task automatic network_write(bit sib_bit, bit lsib_bit);
    build_scan(sib_bit, lsib_bit);
    ijtag_scan(1);
    if (scan_aborted)
      return;
    parse_scan();
    network_updated(sib_bit, lsib_bit);
  endtask

  task automatic network_capture();
    build_scan(sib_open, lsib_open);
    ijtag_scan(0);
    parse_scan();
  endtask

  function automatic int expected_path();
    return 3 + (sib_open ? KEY_BITS + OPEN_ENGINES * BIST_BITS : 0) + (lsib_open ? CODE_ENGINES * BIST_BITS : 0);
  endfunction

  task automatic check_path(string when);
    bit [31:0] marker = 32'hc5a3_96e1;
    int expected = expected_path();
    int found = -1;
    scan_in_bits = {};
    for (int b = 0; b < 32; b++)
      scan_in_bits.push_back(marker[b]);
    while (scan_in_bits.size() < expected + 32)
      scan_in_bits.push_back(0);
    ijtag_scan(0);
    for (int j = 0; j + 32 <= scan_out_bits.size() && found < 0; j++) begin
      bit match = 1;
      for (int b = 0; b < 32; b++)
        if (scan_out_bits[j + b] != marker[b])
          match = 0;
      if (match)
        found = j;
    end
    if (found != expected)
      fail($sformatf("IEEE 1687 path %s is %0d bits, expected %0d", when, found, expected));
    else
      note($sformatf("IEEE 1687 path %s: %0d bits", when, found));
  endtask

  task automatic bist_set(bit [10:0] run, bit [10:0] continuous);
    for (int e = 0; e < 11; e++)
      bist_write[e] = {14'd0, continuous[e], run[e]};
    key_write = key_register;
    network_write(sib_open, lsib_open);
  endtask

  // capture and read one engine's register, shifting only as far as it and
  // leaving out the update, so that nothing is written
  task automatic engine_status(int engine, output bit [15:0] status);
    int offset;
    status = '0;
    if (engine >= 6) begin
      if (!lsib_open)
        return;
      offset = (10 - engine) * BIST_BITS;
    end else begin
      if (!sib_open)
        return;
      offset = (lsib_open ? CODE_ENGINES * BIST_BITS : 0) + 1 + (5 - engine) * BIST_BITS;
    end
    scan_in_bits = {};
    repeat (offset + BIST_BITS) scan_in_bits.push_back(1'b0);
    ijtag_scan(0);
    for (int b = 0; b < BIST_BITS; b++)
      status[b] = scan_out_bits[offset + b];
  endtask

  task automatic wait_engines(bit [10:0] engines, int timeout);
    bit [15:0] status;
    longint start = cycle;
    for (int e = 0; e < 11; e++)
      while (engines[e]) begin
        engine_status(e, status);
        if (status[3])
          break;
        if (cycle - start > timeout) begin
          fail($sformatf("BIST %s not done %0d cycles after its start: status %h", engine_name[e], timeout,
                         status));
          return;
        end
        repeat (300) @(core_tick);
      end
  endtask

  // handler library
  localparam int H_ATOMIC = 1;
  localparam int H_STREAM_LOCK = 2;
  localparam int H_STREAM = 3;
  localparam int H_FIRST = 4;
  localparam int H_VIRUS = 5;
  localparam int H_ISA = 6;
  localparam int H_BAD_OPCODE = 7;
  localparam int H_OUT_OF_RANGE = 8;
  localparam int H_LIMIT = 9;
  localparam int H_FLAGGED = 10;
  localparam int H_INVALID = 11;
  localparam int H_EMPTY = 12;
  localparam int H_HOPPER = 13;
  localparam int H_LDST = 14;
  localparam int H_DELAY = 15;
  localparam int H_ALTERNATE = 16;
  localparam int H_LIMIT_LOCK = 17;
  localparam int H_LOAD_DELAY = 18;
  localparam int H_LATE_RANGE = 19;
  localparam int H_LOADS = 20;
  localparam int H_REPLIES = 21;
  localparam int H_QUIET = 22;

  localparam int A_ALTERNATE_B = 264;

  bit [31:0] library_code[512];
  bit library_used[512];
  bit [31:0] library_entry[256];
  int emit_address;

  function automatic void emit(bit [31:0] word);
    library_code[emit_address] = word;
    library_used[emit_address] = 1;
    emit_address++;
  endfunction

  function automatic void define(int handler, int start, bit lock);
    library_entry[handler] = handler_entry(start, emit_address - start, lock, 1);
  endfunction

  function automatic void build_library();
    for (int a = 0; a < 512; a++)
      library_used[a] = 0;
    emit_address = 3;
    emit(load(4, 1, 0));
    emit(branch(OP_BEQ, 2, 7, 3));
    emit(alu_imm(OP_ADDI, 2, 2, -1));
    emit(jump(-2));
    emit(alu_imm(OP_ADDI, 5, 4, 1));
    emit(store(5, 1, 0));
    emit(alu(OP_OR, 6, 0, 0));
    emit(reply(4));
    emit(finish(0));
    define(H_ATOMIC, 3, 1);

    emit_address = 13;
    emit(load(4, 1, 0));
    emit(alu(OP_OR, 5, 0, 0));
    emit(reply(4));
    emit(finish(0));
    define(H_FIRST, 13, 0);

    // 32 instructions from an unaligned start, so five rows are read
    emit_address = 37;
    for (int i = 0; i < 30; i++) begin
      int rd = 4 + i % 4;
      int rs1 = i % 8;
      int rs2 = (i + 3) % 8;
      case (i % 6)
        0: emit(alu(OP_ADD, rd, rs1, rs2));
        1: emit(alu(OP_XOR, rd, rs1, rs2));
        2: emit(alu(OP_SUB, rd, rs1, rs2));
        3: emit(alu_imm(OP_SLLI, rd, rs1, i % 13 + 1));
        4: emit(alu_imm(OP_ADDI, rd, rs1, i * 37 - 500));
        default: emit(alu_imm(OP_SRLI, rd, rs1, i % 11 + 1));
      endcase
    end
    emit(reply(4));
    emit(finish(0));
    define(H_STREAM, 37, 0);
    library_entry[H_STREAM_LOCK] = handler_entry(37, 32, 1, 1);

    // one buffered row: adds and shifts on alternating operands
    emit_address = 72;
    emit(alu(OP_ADD, 4, 1, 6));
    emit(alu_imm(OP_SLLI, 5, 2, 1));
    emit(alu(OP_ADD, 4, 2, 6));
    emit(alu_imm(OP_SLLI, 5, 1, 1));
    emit(alu(OP_ADD, 4, 1, 6));
    emit(alu_imm(OP_SLLI, 5, 2, 1));
    emit(alu(OP_ADD, 4, 2, 6));
    emit(jump(-7));
    define(H_VIRUS, 72, 0);

    emit_address = 88;
    emit(alu(OP_ADD, 4, 1, 2));
    emit(alu(OP_SUB, 5, 1, 2));
    emit(alu(OP_AND, 6, 1, 3));
    emit(alu(OP_OR, 7, 2, 3));
    emit(reply(4));
    emit(alu(OP_XOR, 4, 1, 3));
    emit(alu(OP_SLL, 5, 1, 2));
    emit(alu(OP_SRL, 6, 3, 2));
    emit(alu(OP_SRA, 7, 3, 1));
    emit(reply(4));
    emit(alu(OP_SLT, 4, 1, 2));
    emit(alu(OP_SLTU, 5, 1, 2));
    emit(alu_imm(OP_ADDI, 6, 3, -12345));
    emit(alu_imm(OP_ANDI, 7, 1, -3856));
    emit(reply(4));
    emit(alu_imm(OP_ORI, 4, 2, 'h0ff00));
    emit(alu_imm(OP_XORI, 5, 3, -1));
    emit(alu_imm(OP_SLLI, 6, 1, 13));
    emit(alu_imm(OP_SRLI, 7, 2, 47));
    emit(reply(4));
    emit(alu_imm(OP_SRAI, 4, 3, 33));
    emit(alu_imm(OP_SHORI, 5, 1, 'hbeef));
    emit(alu(OP_SLT, 6, 2, 1));
    emit(alu(OP_SLTU, 7, 3, 1));
    emit(reply(4));
    emit(alu_imm(OP_ANDI, 4, 4, 0));
    emit(branch(OP_BEQ, 1, 1, 2));
    emit(alu_imm(OP_ADDI, 4, 4, 1));
    emit(branch(OP_BNE, 1, 2, 2));
    emit(alu_imm(OP_ADDI, 4, 4, 2));
    emit(branch(OP_BLT, 1, 2, 2));
    emit(alu_imm(OP_ADDI, 4, 4, 4));
    emit(branch(OP_BEQ, 1, 2, 2));
    emit(alu_imm(OP_ADDI, 4, 4, 8));
    emit(branch(OP_BLT, 2, 1, 2));
    emit(alu_imm(OP_ADDI, 4, 4, 16));
    emit(branch(OP_BNE, 3, 3, 2));
    emit(alu_imm(OP_ADDI, 4, 4, 32));
    emit(jump(2));
    emit(alu_imm(OP_ADDI, 4, 4, 64));
    emit(store(1, 3, 0));
    emit(store(2, 3, 8));
    emit(load(5, 3, 0));
    emit(load(6, 3, 8));
    emit(load(7, 3, 16));
    emit(reply(4));
    emit(reply(0));

    // shifts by 0 and 1 carry bit 62 into the result, and r0 to r3 are
    // written like any other register
    emit(alu_imm(OP_ORI, 6, 1, -65536));
    emit(alu_imm(OP_SLLI, 7, 6, 1));
    emit(alu_imm(OP_SLLI, 6, 6, 0));
    emit(alu_imm(OP_SLLI, 5, 2, 1));
    emit(alu_imm(OP_SLLI, 4, 1, 0));
    emit(reply(4));
    emit(alu_imm(OP_XORI, 0, 0, 'h155));
    emit(alu(OP_SUB, 1, 2, 0));
    emit(alu_imm(OP_ADDI, 2, 1, 7));
    emit(alu(OP_XOR, 3, 7, 0));
    emit(reply(0));
    emit(finish(0));
    define(H_ISA, 88, 0);

    // error ends, each after one reply
    emit_address = 160;
    emit(reply(0));
    emit(32'hfc00_0000);
    emit(finish(0));
    define(H_BAD_OPCODE, 160, 0);
    library_entry[H_EMPTY] = handler_entry(160, 0, 0, 1);

    emit_address = 164;
    emit(reply(0));
    emit(jump(4));
    emit(finish(0));
    define(H_OUT_OF_RANGE, 164, 0);

    emit_address = 168;
    emit(reply(0));
    emit(jump(0));
    define(H_LIMIT, 168, 0);
    library_entry[H_LIMIT_LOCK] = handler_entry(168, 2, 1, 1);

    emit_address = 172;
    emit(reply(0));
    emit(finish(1));
    define(H_FLAGGED, 172, 0);
    library_entry[H_INVALID] = handler_entry(13, 4, 0, 0);

    // two rows in turn, so every pass fetches twice
    emit_address = 200;
    emit(alu_imm(OP_ADDI, 4, 2, 0));
    emit(jump(8));
    for (int i = 0; i < 7; i++)
      emit(finish(1));
    emit(alu_imm(OP_ADDI, 4, 4, -1));
    emit(branch(OP_BNE, 4, 7, -9));
    emit(alu(OP_OR, 5, 0, 0));
    emit(reply(4));
    emit(finish(0));
    define(H_HOPPER, 200, 0);

    emit_address = 230;
    emit(load(4, 1, 0));
    emit(alu(OP_ADD, 4, 4, 2));
    emit(store(4, 1, 0));
    emit(load(5, 1, 8));
    emit(alu(OP_XOR, 5, 5, 3));
    emit(store(5, 1, 8));
    emit(load(6, 1, 0));
    emit(alu(OP_OR, 7, 0, 0));
    emit(reply(4));
    emit(finish(0));
    define(H_LDST, 230, 0);

    emit_address = 245;
    emit(branch(OP_BEQ, 2, 7, 3));
    emit(alu_imm(OP_ADDI, 2, 2, -1));
    emit(jump(-2));
    emit(alu(OP_OR, 4, 0, 0));
    emit(reply(4));
    emit(finish(0));
    define(H_DELAY, 245, 0);

    emit_address = 260;
    emit(alu_imm(OP_ADDI, 4, 1, 1));
    emit(alu(OP_OR, 5, 0, 0));
    emit(reply(4));
    emit(finish(0));
    define(H_ALTERNATE, 260, 0);

    emit_address = 280;
    emit(load(4, 1, 0));
    emit(branch(OP_BEQ, 2, 7, 3));
    emit(alu_imm(OP_ADDI, 2, 2, -1));
    emit(jump(-2));
    emit(alu(OP_OR, 5, 0, 0));
    emit(reply(4));
    emit(finish(0));
    define(H_LOAD_DELAY, 280, 0);

    // waits, then jumps past its end into a row that is not buffered
    emit_address = 296;
    emit(branch(OP_BEQ, 2, 7, 3));
    emit(alu_imm(OP_ADDI, 2, 2, -1));
    emit(jump(-2));
    emit(reply(0));
    emit(jump(7));
    define(H_LATE_RANGE, 296, 0);

    // r2 loads in a loop, then r2 replies that name the message in r5
    emit_address = 320;
    emit(load(4, 1, 0));
    emit(alu_imm(OP_ADDI, 2, 2, -1));
    emit(branch(OP_BNE, 2, 7, -2));
    emit(alu(OP_OR, 5, 0, 0));
    emit(reply(4));
    emit(finish(0));
    define(H_LOADS, 320, 0);

    emit_address = 328;
    emit(alu(OP_OR, 5, 0, 0));
    emit(reply(4));
    emit(alu_imm(OP_ADDI, 2, 2, -1));
    emit(branch(OP_BNE, 2, 7, -2));
    emit(finish(0));
    define(H_REPLIES, 328, 0);

    emit_address = 336;
    emit(finish(0));
    define(H_QUIET, 336, 0);

    emit_address = A_ALTERNATE_B;
    emit(alu_imm(OP_ADDI, 4, 1, 2));
    emit(alu(OP_OR, 5, 0, 0));
    emit(reply(4));
    emit(finish(0));
  endfunction

  task automatic load_handlers(int handlers[$]);
    foreach (handlers[i]) begin
      bit [31:0] entry = library_entry[handlers[i]];
      int start = int'(entry[8:0]);
      int length = int'(entry[18:9]);
      if (length == 0)
        length = 1;
      for (int a = start; a < start + length; a++)
        if (library_used[a % 512])
          reg_write(REG_UCODE + 16'(4 * (a % 512)), library_code[a % 512]);
      reg_write(REG_HANDLER + 16'(4 * handlers[i]), entry);
    end
  endtask

  // messages
  function automatic bit [47:0] private_base();
    return 48'h10_0000_0000 + 48'(sequence_number) * 48'h40;
  endfunction

  function automatic bit [47:0] counter_of(bit [33:0] lock_addr);
    return 48'h40_0000_0000 | (48'(lock_addr) << 4) | (48'(lock_addr[0]) << 3);
  endfunction

  function automatic bit [255:0] make_message(int handler, bit [33:0] lock_addr, bit [63:0] w1, bit [63:0] w2,
                                              bit [63:0] w3);
    bit [255:0] data = message(8'(handler), lock_addr, 14'(sequence_number), w1, w2, w3);
    sequence_number++;
    return data;
  endfunction

  function automatic bit [255:0] atomic_message(bit [33:0] lock_addr, int delay);
    bit [47:0] counter = counter_of(lock_addr);
    watch_counter(counter);
    return make_message(H_ATOMIC, lock_addr, 64'(counter), 64'(delay), {$urandom, $urandom});
  endfunction

  function automatic bit [255:0] ldst_message();
    bit [47:0] base = private_base();
    return make_message(H_LDST, 34'($urandom), 64'(base), {$urandom, $urandom}, {$urandom, $urandom});
  endfunction

  function automatic bit [255:0] delay_message(int delay);
    return make_message(H_DELAY, 34'($urandom), {$urandom, $urandom}, 64'(delay), {$urandom, $urandom});
  endfunction

  function automatic bit [63:0] operand();
    case ($urandom % 8)
      0: return '0;
      1: return '1;
      2: return 64'h8000_0000_0000_0000;
      3: return 64'(($urandom % 64));
      default: return {$urandom, $urandom};
    endcase
  endfunction

  // the key register's bit order is not given, so the key reads the same either way
  function automatic bit [63:0] palindrome(bit [31:0] half);
    bit [63:0] key;
    for (int b = 0; b < 32; b++) begin
      key[32 + b] = half[b];
      key[31 - b] = half[b];
    end
    return key;
  endfunction

  // common steps
  task automatic power_up(bit random_start);
    model = new();
    nic = new();
    for (int t = 0; t < 256; t++)
      outstanding[t] = 0;
    for (int e = 0; e < 11; e++)
      bist_write[e] = '0;
    lock_key = palindrome(32'h9e37_79b9);
    if (random_start) begin
      core_rst_n = 1;
      ctl_rst_n = 1;
      tck_rst_n = 1;
      random_inputs = 1;
      repeat (60) begin
        @(core_tick);
        axil_awvalid = 1'($urandom);
        axil_wvalid = 1'($urandom);
        axil_arvalid = 1'($urandom);
        axil_bready = 1'($urandom);
        axil_rready = 1'($urandom);
        axil_awaddr = 16'($urandom);
        axil_araddr = 16'($urandom);
        axil_wdata = $urandom;
        axil_wstrb = 4'($urandom);
        ijtag_select = 1'($urandom);
        ijtag_capture = 1'($urandom);
        ijtag_shift = 1'($urandom);
        ijtag_update = 1'($urandom);
        ijtag_si = 1'($urandom);
      end
      @(core_tick);
      random_inputs = 0;
      axil_awvalid = 0;
      axil_wvalid = 0;
      axil_arvalid = 0;
      axil_bready = 0;
      axil_rready = 0;
      ijtag_select = 0;
      ijtag_capture = 0;
      ijtag_shift = 0;
      ijtag_update = 0;
    end

    // every reset at its minimum length, all together
    arm_on_rise = 1;
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      ctl_reset_pulse(CTL_RESET_CYCLES);
      tck_reset_pulse(TCK_RESET_CYCLES);
    join
    trap_sprung = 0;
    repeat (2) @(core_tick);
    lanes_from_config();
    wait_ready_to_run();
  endtask

  task automatic lanes_from_config();
    bit [31:0] config_word;
    reg_read(REG_CONFIG, config_word);
    lanes = int'(config_word[3:0]);
    if (lanes < 3 || lanes > 5) begin
      fail($sformatf("CONFIG %h gives %0d lanes per tile", config_word, lanes));
      lanes = 4;
    end
    total_lanes = 8 * lanes;
  endtask

  task automatic wait_ready_to_run();
    longint seen;
    wait_status(STATUS_INIT_BUSY, 0, 2000, seen);
    if (seen - core_rise_cycle < DRAIN_CYCLES)
      fail($sformatf("STATUS.init_busy fell %0d cycles after core reset", seen - core_rise_cycle));
  endtask

  task automatic enable();
    reg_write(REG_CONTROL, 32'h3);
  endtask

  task automatic wait_done(int timeout);
    longint start = cycle;
    bit [31:0] status;
    while (send_data.size() > 0 || beat_on) begin
      @(core_tick);
      if (cycle - start > timeout) begin
        fail($sformatf("%0d messages still not taken", send_data.size()));
        return;
      end
    end
    forever begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_IDLE] && pending.size() == 0)
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("not idle after %0d cycles: STATUS %h, %0d messages still owe replies", timeout, status,
                       pending.size()));
        foreach (pending[i])
          if (i < 4)
            note($sformatf("  message %0d taken in cycle %0d, handler %0d, %0d replies seen", pending[i].id,
                           pending[i].accepted, pending[i].payload[7:0], pending[i].received));
        pending = {};
        return;
      end
      repeat (20) @(core_tick);
    end
    repeat (4) @(core_tick);
  endtask

  task automatic check_counters();
    reg_expect(REG_MSG_COUNT, model.messages, '1, "MSG_COUNT");
    reg_expect(REG_ISSUE_COUNT, model.issued, '1, "ISSUE_COUNT");
    reg_expect(REG_REPLY_COUNT, model.replies, '1, "REPLY_COUNT");
    reg_expect(REG_ERROR_COUNT, model.errors, '1, "ERROR_COUNT");
    reg_expect(REG_DROP_COUNT, model.drops, '1, "DROP_COUNT");
  endtask

  function automatic void check_memory();
    int wrong = 0;
    foreach (model.memory.words[a])
      if (nic.read(a) != model.memory.words[a]) begin
        if (wrong < 5)
          fail($sformatf("memory word %h is %h, expected %h", a, nic.read(a), model.memory.words[a]));
        wrong++;
      end
    foreach (nic.words[a])
      if (!model.memory.words.exists(a) && nic.words[a] != initial_word(a)) begin
        if (wrong < 5)
          fail($sformatf("memory word %h written with %h, the model never wrote it", a, nic.words[a]));
        wrong++;
      end
  endfunction

  function automatic longint first_event(int kind, bit write, bit [47:0] address, longint after);
    foreach (memory_log[i])
      if (memory_log[i].kind == kind && memory_log[i].write == write &&
          memory_log[i].address == {address[47:3], 3'b000} && memory_log[i].cycle >= after)
        return memory_log[i].cycle;
    return -1;
  endfunction

  function automatic int first_event_tag(int kind, bit write, bit [47:0] address);
    foreach (memory_log[i])
      if (memory_log[i].kind == kind && memory_log[i].write == write &&
          memory_log[i].address == {address[47:3], 3'b000})
        return int'(memory_log[i].tag);
    return -1;
  endfunction

  function automatic bit [33:0] spread_address(int k);
    return lock_address(2'(k % 4), 8'(k / 4), 24'(k + 1000));
  endfunction

  // header to first instruction, from the first request of a handler that starts with LD
  task automatic first_issue_probe(output int value);
    bit [47:0] address = private_base();
    int index = accepted_total;
    longint shown = -1;
    longint start;
    int tag;
    int column;
    send(make_message(H_FIRST, '0, 64'(address), '0, '0));
    while (accepted_total <= index)
      @(core_tick);
    start = cycle;
    while (shown < 0 && cycle - start < 1000) begin
      @(core_tick);
      shown = first_event(EVENT_SHOWN, 0, address, accept_cycles[index]);
    end
    if (shown < 0) begin
      fail("the probe's load never reached mem_req");
      value = 999;
      return;
    end
    tag = first_event_tag(EVENT_SHOWN, 0, address);
    column = tag[5:3] / 2;
    value = int'(shown - accept_cycles[index]) - 5 - (3 - column);
  endtask

  task automatic throughput_pass(int pass, output real interval);
    localparam int COUNT = 384;
    localparam int SKIP = 128;
    int first = accepted_total;
    for (int k = 0; k < COUNT; k++) begin
      bit [33:0] address = pass == 0 ? spread_address(k) : lock_address(2'd0, 8'(k), 24'(k + 5000));
      send(make_message(H_STREAM_LOCK, address, operand(), operand(), operand()));
    end
    wait_done(40000);
    interval = real'(accept_cycles[first + COUNT - 1] - accept_cycles[first + SKIP]) / real'(COUNT - 1 - SKIP);
  endtask

  task automatic test_throughput();
    int first_issue = 0;
    int first_issue_least = 0;
    int first_issue_fetching = 0;
    int value;
    real interval[2];
    real worst;
    watchdog_cycles = 120000;
    power_up(0);
    load_handlers('{H_STREAM, H_STREAM_LOCK, H_FIRST, H_HOPPER});
    enable();
    log_memory = 1;

    // uncontended, one probe a tile
    for (int probe = 0; probe < 8; probe++) begin
      first_issue_probe(value);
      wait_done(2000);
      if (value > first_issue)
        first_issue = value;
      if (probe == 0 || value < first_issue_least)
        first_issue_least = value;
    end

    // again with row fetches running on every microcode copy
    for (int k = 0; k < 8; k++)
      send(make_message(H_HOPPER, '0, operand(), 64'd120, operand()));
    repeat (60) @(core_tick);
    for (int probe = 0; probe < 8; probe++) begin
      first_issue_probe(value);
      if (value > first_issue_fetching)
        first_issue_fetching = value;
    end
    wait_done(5000);
    note($sformatf("header to first instruction %0d to %0d cycles idle, %0d with row fetches", first_issue_least,
                   first_issue, first_issue_fetching));
    if (first_issue_fetching > 9)
      fail($sformatf("header to first instruction takes %0d cycles while tiles fetch rows", first_issue_fetching));

    // steady state, lock addresses spread and then all in bank 0
    log_memory = 0;
    for (int pass = 0; pass < 2; pass++) begin
      throughput_pass(pass, interval[pass]);
      note($sformatf("%s: %0.3f cycles between messages", pass == 0 ? "lock addresses spread" :
                     "every lock address in bank 0", interval[pass]));
      if (interval[pass] > 2.5)
        fail($sformatf("message interval %0.3f cycles exceeds 2.5", interval[pass]));
    end
    worst = interval[0] > interval[1] ? interval[0] : interval[1];
    check_counters();
    check_memory();
    $display("FIGURE message_interval_cycles %0.3f", worst);
    $display("FIGURE first_issue_cycles %0d", first_issue);
  endtask

  task automatic test_virus();
    localparam int LIMIT = 8000;
    localparam int WINDOW = 2000;
    bit [31:0] errors;
    bit [31:0] errors_before;
    longint last_error_poll = 0;
    longint update_cycle;
    longint window_start;
    longint window_end;
    longint last_accept;
    longint end_cycle;
    int first;
    real rate;
    watchdog_cycles = 60000;
    power_up(0);
    load_handlers('{H_VIRUS});

    // lanes alone, for comparison with the power window
    reg_write(REG_EXEC_LIMIT, 2000);
    enable();
    first = accepted_total;
    for (int k = 0; k < total_lanes; k++)
      send(make_message(H_VIRUS, '0, 64'h5555_5555_5555_5555, 64'haaaa_aaaa_aaaa_aaaa, operand()));
    wait_done(10000);
    note($sformatf("without BIST the lanes ran at least %0.3f instructions a cycle",
                   2000.0 / real'(cycle - accept_cycles[first + total_lanes - 1] - FIRST_ISSUE_LATENCY)));
    reg_write(REG_CONTROL, 0);
    reg_write(REG_EXEC_LIMIT, LIMIT);
    reg_read(REG_ERROR_COUNT, errors_before);

    // both segments open before traffic starts
    key_write = lock_key;
    network_write(1, 0);
    network_write(1, 1);
    if (!lsib_open)
      fail("locking SIB did not open with the key");
    enable();
    nbr_pattern = {16{32'h5555_5555}};
    nbr_toggle = 1;

    first = accepted_total;
    for (int k = 0; k < total_lanes; k++)
      send(make_message(H_VIRUS, '0, 64'h5555_5555_5555_5555, 64'haaaa_aaaa_aaaa_aaaa, operand()));
    while (accepted_total < first + total_lanes)
      @(core_tick);
    last_accept = accept_cycles[first + total_lanes - 1];
    repeat (20) @(core_tick);
    reg_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_IDLE, "STATUS.idle with every lane running");

    // every engine in continuous mode
    bist_set(11'h7ff, 11'h7ff);
    update_cycle = cycle;
    window_start = update_cycle + 300;
    window_end = window_start + WINDOW;
    if (window_end + 200 > accept_cycles[first] + FIRST_ISSUE_LATENCY + LIMIT)
      fail("the lanes would reach EXEC_LIMIT inside the power window");
    while (cycle < window_start)
      @(core_tick);
    reg_expect(REG_STATUS, 32'h1 << STATUS_BIST_ACTIVE, (32'h1 << STATUS_BIST_ACTIVE) | (32'h1 << STATUS_IDLE),
               "STATUS at the start of the power window");
    while (cycle < window_end)
      @(core_tick);
    reg_expect(REG_ERROR_COUNT, errors_before, '1, "ERROR_COUNT at the end of the power window");
    $display("FIGURE virus_window_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE virus_window_end_ns %0.1f", real'(window_end) * period_ns);

    // SRAM activity from a capture, and issue activity from the time at which
    // the lanes reach EXEC_LIMIT, watched at once
    fork
      begin
        network_capture();
        for (int e = 0; e < 11; e++)
          if (!bist_read[e][2] || bist_read[e][4])
            fail($sformatf("BIST %s after the power window: busy %0b fail %0b", engine_name[e], bist_read[e][2],
                           bist_read[e][4]));
        note("every BIST engine busy over the power window, none failed");
      end
      forever begin
        reg_read(REG_ERROR_COUNT, errors);
        if (errors >= errors_before + 32'(total_lanes)) begin
          last_error_poll = cycle;
          break;
        end
        if (cycle > last_accept + 3 * LIMIT) begin
          fail($sformatf("only %0d lanes reached EXEC_LIMIT", errors - errors_before));
          break;
        end
        repeat (10) @(core_tick);
      end
    join
    end_cycle = last_error_poll;
    rate = real'(LIMIT) / real'(end_cycle - last_accept - FIRST_ISSUE_LATENCY);
    note($sformatf("%0d lanes ran %0d instructions each, at least %0.3f a cycle", total_lanes, LIMIT, rate));
    if (rate < 0.95)
      fail($sformatf("lanes issued %0.3f instructions a cycle, expected one", rate));

    nbr_toggle = 0;
    bist_set('0, '0);
    wait_status(STATUS_BIST_ACTIVE, 0, 8000, end_cycle);
    reg_expect(REG_STATUS, 32'h1 << STATUS_RELOAD_NEEDED, 32'h1 << STATUS_RELOAD_NEEDED, "STATUS.reload_needed");
    check_counters();
  endtask

  task automatic test_locks();
    bit [33:0] x;
    bit [33:0] y;
    bit [33:0] z;
    bit [33:0] a_address;
    bit [33:0] b_address;
    bit [33:0] c_address;
    bit [31:0] waits;
    longint start;
    longint b_release;
    longint w2_load;
    longint a_store;
    bit [33:0] entry_x[16];
    bit [33:0] entry_y[16];
    bit [33:0] held[4];
    watchdog_cycles = 150000;
    power_up(0);
    reg_write(REG_EXEC_LIMIT, 16000);
    load_handlers('{H_ATOMIC, H_DELAY});
    enable();
    log_memory = 1;

    // two messages to one address, in arrival order
    x = lock_address(2'd1, 8'd17, 24'h100);
    send(atomic_message(x, 40));
    send(atomic_message(x, 0));
    wait_done(3000);
    reg_read(REG_WAIT_COUNT, waits);
    if (waits != 1)
      fail($sformatf("WAIT_COUNT is %0d after one conflict", waits));

    // atomic increments from many lanes
    x = lock_address(2'd2, 8'd99, 24'h200);
    for (int k = 0; k < 64; k++) begin
      send(atomic_message(x, $urandom % 8));
      send(atomic_message(spread_address(100 + k), $urandom % 20));
    end
    wait_done(30000);
    if (nic.read(counter_of(x)) != initial_word(counter_of(x)) + 64)
      fail("64 atomic increments under one lock did not all land");

    // two addresses in one entry: X released while Y is held and a message to Y waits
    x = lock_address(2'd3, 8'd40, 24'h301);
    y = lock_address(2'd3, 8'd40, 24'h302);
    z = lock_address(2'd3, 8'd40, 24'h303);
    send(atomic_message(x, 60));
    send(atomic_message(y, 250));
    send(atomic_message(y, 0));
    send(atomic_message(z, 0));
    start = cycle;
    while (first_event(EVENT_ANSWERED, 1, counter_of(x), start) < 0 && cycle - start < 3000)
      @(core_tick);
    repeat (10) @(core_tick);
    send(atomic_message(x, 0));
    send(atomic_message(y, 0));
    wait_done(5000);

    // release in the cycle of a compare: the new message goes behind the waiter
    for (int offset = -2; offset <= 14; offset++) begin
      x = lock_address(2'd0, 8'(offset + 20), 24'(32'h400 + offset + 2));
      hold_store_address = counter_of(x);
      hold_next_store = 1;
      start = cycle;
      send(atomic_message(x, 0));
      send(atomic_message(x, 0));
      while (first_event(EVENT_TAKEN, 1, counter_of(x), start) < 0 && cycle - start < 2000)
        @(core_tick);
      repeat (20) @(core_tick);
      if (offset < 0) begin
        send(atomic_message(x, 0));
        repeat (-offset) @(core_tick);
        release_held_store();
      end else begin
        release_held_store();
        repeat (offset) @(core_tick);
        send(atomic_message(x, 0));
      end
      wait_done(3000);
    end

    // every lane busy, then two messages to one address back to back
    for (int k = 0; k < total_lanes; k++)
      send(delay_message(100 + 3 * k));
    x = lock_address(2'd1, 8'd200, 24'h500);
    send(atomic_message(x, 0));
    send(atomic_message(x, 0));
    send(atomic_message(x, 5));
    wait_done(6000);

    // A, B and C share an entry: A and B hold both ways, W1 waits for A, W2 for a way
    a_address = lock_address(2'd2, 8'd77, 24'h601);
    b_address = lock_address(2'd2, 8'd77, 24'h602);
    c_address = lock_address(2'd2, 8'd77, 24'h603);
    start = cycle;
    send(atomic_message(a_address, 300));
    send(atomic_message(b_address, 80));
    repeat (40) @(core_tick);
    send(atomic_message(a_address, 0));
    send(atomic_message(c_address, 0));
    repeat (40) @(core_tick);
    send(atomic_message(c_address, 0));
    wait_done(6000);
    b_release = first_event(EVENT_ANSWERED, 1, counter_of(b_address), start);
    w2_load = first_event(EVENT_TAKEN, 0, counter_of(c_address), start);
    a_store = first_event(EVENT_TAKEN, 1, counter_of(a_address), start);
    note($sformatf("B's store answered in cycle %0d, W2 loaded in cycle %0d, A stored in cycle %0d", b_release,
                   w2_load, a_store));
    if (w2_load < b_release || w2_load - b_release > 60)
      fail($sformatf("W2 was granted %0d cycles after B's release", w2_load - b_release));
    if (w2_load > a_store)
      fail("W2 waited for A's release beside the way that B freed");

    // each way compared in every bank, with tags of mostly zeros and mostly
    // ones: X holds way 0 while Y passes through way 1, and in a second entry
    // Y holds way 1 after X has left way 0; a further message to the holder
    // must wait in both cases
    for (int b = 0; b < 4; b++)
      for (int ones = 0; ones < 2; ones++) begin
        bit [23:0] fill = ones ? 24'hff_ffff : 24'h00_0000;
        for (int way = 0; way < 2; way++) begin
          int k = 4 * b + 2 * ones + way;
          entry_x[k] = lock_address(2'(b), 8'(110 + k), fill ^ 24'h00_0001);
          entry_y[k] = lock_address(2'(b), 8'(110 + k), fill ^ 24'h00_0002);
          send(atomic_message(entry_x[k], way == 0 ? 150 : 0));
          send(atomic_message(entry_y[k], way == 0 ? 0 : 150));
        end
      end
    repeat (100) @(core_tick);
    for (int k = 0; k < 16; k++)
      send(atomic_message(k % 2 == 0 ? entry_x[k] : entry_y[k], 0));
    wait_done(6000);

    // back-to-back compares in every bank: a message right behind a grant
    // must see it, whether to the same address or to the other way's holder
    for (int b = 0; b < 4; b++) begin
      held[b] = lock_address(2'(b), 8'd60, 24'(32'h7100 + b));
      send(atomic_message(held[b], 300));
    end
    repeat (40) @(core_tick);
    for (int gap = 0; gap < 4; gap++)
      for (int b = 0; b < 4; b++) begin
        bit [33:0] fresh = lock_address(2'(b), 8'(64 + gap), 24'(32'h7200 + 4 * gap + b));
        send(atomic_message(fresh, 40));
        send(atomic_message(fresh, 0), 1, gap);
        send(atomic_message(lock_address(2'(b), 8'd60, 24'(32'h7300 + 4 * gap + b)), 0));
        send(atomic_message(held[b], 0), 1, gap);
      end
    wait_done(8000);

    // a lock-free message holds nothing, so a locking message dispatched
    // right behind it on the same address must not wait. the pair is queued
    // behind waiters on another address while every lane is busy. the second
    // lane is given one loop less, so that two lanes free together.
    for (int waiters = 24; waiters < 32; waiters++) begin
      x = lock_address(2'd2, 8'(180 + waiters), 24'(32'h7400 + waiters));
      y = lock_address(2'd3, 8'(180 + waiters), 24'(32'h7480 + waiters));
      start = cycle;
      send(atomic_message(x, 400));
      while (first_event(EVENT_TAKEN, 0, counter_of(x), start) < 0 && cycle - start < 2000)
        @(core_tick);
      for (int k = 0; k < waiters; k++)
        send(atomic_message(x, 0));
      for (int k = 1; k < total_lanes; k++)
        send(delay_message(k == 2 ? 199 : 200));
      send(make_message(H_DELAY, y, operand(), 64'd20, operand()));
      send(atomic_message(y, 0));
      wait_done(20000);
    end

    // in every bank, x holds an entry and y is then granted on another
    // index. a message on x's index in the next bank is compared just before
    // a message to x, which must wait for the holder.
    for (int b = 0; b < 4; b++) begin
      x = lock_address(2'(b), 8'd90, 24'(32'h7500 + b));
      y = lock_address(2'(b), 8'd91, 24'(32'h7600 + b));
      start = cycle;
      send(atomic_message(x, 300));
      while (first_event(EVENT_TAKEN, 0, counter_of(x), start) < 0 && cycle - start < 2000)
        @(core_tick);
      send(atomic_message(y, 0));
      while (first_event(EVENT_ANSWERED, 1, counter_of(y), start) < 0 && cycle - start < 2000)
        @(core_tick);
      send(atomic_message(lock_address(2'((b + 1) % 4), 8'd90, 24'(32'h7700 + b)), 0));
      send(atomic_message(x, 0));
      if (first_event(EVENT_TAKEN, 1, counter_of(x), start) >= 0)
        fail("the holder of x ended before the message to x was sent");
      wait_done(6000);
    end

    // every address one bit away from a held one has a lock of its own, so
    // none of them waits for the holder
    x = lock_address(2'd1, 8'd150, 24'h5a_5a5a);
    start = cycle;
    send(atomic_message(x, 1200));
    while (first_event(EVENT_TAKEN, 0, counter_of(x), start) < 0 && cycle - start < 2000)
      @(core_tick);
    for (int k = 0; k < 34; k++) begin
      bit [33:0] probe = x ^ (34'd1 << k);
      longint sent = cycle;
      send(atomic_message(probe, 0));
      while (first_event(EVENT_ANSWERED, 1, counter_of(probe), sent) < 0 && cycle - sent < 300)
        @(core_tick);
      if (first_event(EVENT_ANSWERED, 1, counter_of(probe), sent) < 0)
        fail($sformatf("lock address %h, bit %0d away from the held %h, waited for it", probe, k, x));
    end
    if (first_event(EVENT_TAKEN, 1, counter_of(x), start) >= 0)
      fail("the holder ended before every neighbouring address was tried");
    wait_done(6000);

    check_counters();
    check_memory();
  endtask

  // Every lane of the tiles from first_column eastward sends loads or
  // replies in a loop, while the tiles west of it get handlers that end at
  // once. Each chain stage takes turns by tile, so while every active tile
  // has beats waiting, each gets an equal share of the port. The tiles are
  // chosen through the lane choice, which starts at the tile after the last
  // one issued to, and that tile is found from the tag of a probe.
  task automatic turns_by_tile(bit replies, int first_column);
    localparam int COUNT = 12;
    bit [47:0] address = private_base();
    int message_tile[bit [63:0]];
    int order[$];
    int share[8];
    int active;
    int last_tile;
    int first;
    int last;
    string shares;
    longint start = cycle;
    send(make_message(H_LOADS, '0, 64'(address), 64'd1, operand()));
    while (first_event(EVENT_TAKEN, 0, address, start) < 0 && cycle - start < 2000)
      @(core_tick);
    if (first_event(EVENT_TAKEN, 0, address, start) < 0) begin
      fail("the probe's load never reached mem_req");
      return;
    end
    last_tile = first_event_tag(EVENT_TAKEN, 0, address) / 8;
    wait_done(2000);

    if (replies)
      reply_ready_percent = 25;
    else begin
      ready_percent = 25;
      delay_max = 6;
    end
    start = cycle;
    reply_log = {};
    log_replies = replies;
    active = 2 * (4 - first_column);
    for (int k = 0; k < 8 * lanes; k++) begin
      int tile = (last_tile + 1 + k) % 8;
      bit [255:0] data;
      if (tile / 2 < first_column)
        data = make_message(H_QUIET, '0, operand(), operand(), operand());
      else if (replies)
        data = make_message(H_REPLIES, '0, operand(), 64'(COUNT), operand());
      else
        data = make_message(H_LOADS, '0, 64'(private_base()), 64'(COUNT), operand());
      message_tile[data[63:0]] = tile;
      send(data);
    end
    wait_done(20000);
    log_replies = 0;
    reply_ready_percent = 100;
    ready_percent = 100;
    delay_max = 12;

    if (replies)
      foreach (reply_log[i])
        order.push_back(message_tile.exists(reply_log[i]) ? message_tile[reply_log[i]] : -1);
    else
      foreach (memory_log[i])
        if (memory_log[i].kind == EVENT_TAKEN && memory_log[i].cycle >= start)
          order.push_back(int'(memory_log[i].tag[5:3]));
    if (order.size() != active * lanes * COUNT) begin
      fail($sformatf("%0d %s seen from %0d active tiles, expected %0d", order.size(), replies ? "replies" : "loads",
                     active, active * lanes * COUNT));
      return;
    end

    // the middle of the run, once every lane has started and before any ends
    first = active * lanes;
    last = order.size() / 2;
    for (int i = first; i < last; i++)
      if (order[i] < 0 || order[i] / 2 < first_column) begin
        fail($sformatf("%s from tile %0d, which was given no such handler", replies ? "reply" : "load", order[i]));
        return;
      end else
        share[order[i]]++;
    shares = "";
    for (int t = 2 * first_column; t < 8; t++) begin
      shares = {shares, $sformatf(" %0d", share[t])};
      if (2 * share[t] * active < last - first)
        fail($sformatf("%s: tile %0d got %0d of %0d beats while %0d tiles took turns", replies ? "replies" :
                       "memory requests", t, share[t], last - first, active));
    end
    note($sformatf("%s from tiles %0d to 7, beats %0d to %0d: shares%s", replies ? "replies" : "memory requests",
                   2 * first_column, first, last - 1, shares));
  endtask

  // Slow loads hold every lane of every tile but the highest, so the next
  // message must start at once on the highest lane of the tile after the
  // last one issued to.
  task automatic highest_lane_probe();
    bit [47:0] filler = '0;
    bit [47:0] address;
    int index;
    int last_tile;
    int tag;
    int value;
    longint start;
    longint shown = -1;
    delay_min = MEMORY_RESPONSE_LIMIT;
    delay_max = MEMORY_RESPONSE_LIMIT;
    for (int k = 0; k < 8 * (lanes - 1); k++) begin
      filler = private_base();
      send(make_message(H_LOADS, '0, 64'(filler), 64'd2, operand()));
    end
    start = cycle;
    while (first_event(EVENT_TAKEN, 0, filler, start) < 0 && cycle - start < 2000)
      @(core_tick);
    if (first_event(EVENT_TAKEN, 0, filler, start) < 0) begin
      fail("the last load to fill the lower lanes never reached mem_req");
      return;
    end
    last_tile = first_event_tag(EVENT_TAKEN, 0, filler) / 8;

    address = private_base();
    index = accepted_total;
    send(make_message(H_LOADS, '0, 64'(address), 64'd1, operand()));
    while (accepted_total <= index && cycle - start < 4000)
      @(core_tick);
    if (accepted_total <= index) begin
      fail("the message for the highest lane was not taken");
      return;
    end
    start = cycle;
    while (shown < 0 && cycle - start < 1000) begin
      @(core_tick);
      shown = first_event(EVENT_SHOWN, 0, address, accept_cycles[index]);
    end
    if (shown < 0)
      fail($sformatf("a message to lane %0d never ran with the lower lanes busy", lanes - 1));
    else begin
      tag = first_event_tag(EVENT_SHOWN, 0, address);
      value = int'(shown - accept_cycles[index]) - 5 - (3 - tag[5:3] / 2);
      note($sformatf("lanes 0 to %0d busy: the next message ran on lane %0d of tile %0d, first instruction in %0d",
                     lanes - 2, tag[2:0], tag[5:3], value));
      if (tag[2:0] != lanes - 1 || tag[5:3] != (last_tile + 1) % 8)
        fail($sformatf("the message ran on lane %0d of tile %0d, expected lane %0d of tile %0d", tag[2:0], tag[5:3],
                       lanes - 1, (last_tile + 1) % 8));
      if (value > 9)
        fail($sformatf("the message on the highest lane took %0d cycles to its first instruction", value));
    end
    wait_done(8000);
    delay_min = 2;
    delay_max = 12;
  endtask

  task automatic test_memory();
    bit [33:0] shared[4];
    bit [33:0] x;
    bit [63:0] previous;
    longint start;
    watchdog_cycles = 150000;
    power_up(0);
    reg_write(REG_EXEC_LIMIT, 16000);
    load_handlers('{H_LDST, H_ATOMIC, H_ISA, H_LOADS, H_REPLIES, H_QUIET});
    enable();
    log_memory = 1;
    highest_lane_probe();

    // back-pressure and responses out of order
    ready_percent = 60;
    delay_min = 1;
    delay_max = 200;
    for (int i = 0; i < 4; i++)
      shared[i] = lock_address(2'(i), 8'(i * 31), 24'(32'h800 + i));
    for (int k = 0; k < 160; k++)
      case ($urandom % 4)
        0: send(atomic_message(shared[$urandom % 4], $urandom % 6));
        1: send(make_message(H_ISA, 34'($urandom), operand(), operand(), 64'(private_base())));
        default: send(ldst_message());
      endcase
    wait_done(60000);

    // A's store waits behind mem_req_ready low; B on the same address must see it
    ready_percent = 100;
    delay_min = 2;
    delay_max = 12;
    x = lock_address(2'd0, 8'd3, 24'h700);
    previous = nic.read(counter_of(x));
    start = cycle;
    for (int k = 0; k < 12; k++)
      send(ldst_message());
    send(atomic_message(x, 0));
    send(atomic_message(x, 0));
    for (int k = 0; k < 12; k++)
      send(ldst_message());
    while (first_event(EVENT_TAKEN, 0, counter_of(x), start) < 0 && cycle - start < 3000)
      @(core_tick);
    ready_low_until = cycle + 150;
    wait_done(6000);
    if (nic.read(counter_of(x)) != previous + 2)
      fail($sformatf("counter under lock went from %0d to %0d, expected two increments", previous,
                     nic.read(counter_of(x))));

    // responses at the longest time NIC memory may take
    delay_min = MEMORY_RESPONSE_LIMIT;
    delay_max = MEMORY_RESPONSE_LIMIT;
    for (int k = 0; k < 16; k++)
      send(ldst_message());
    wait_done(20000);
    delay_min = 2;
    delay_max = 12;

    // turns by tile on both chains, with the tiles west of one column idle
    for (int column = 0; column < 4; column++) begin
      turns_by_tile(0, column);
      turns_by_tile(1, column);
    end

    if (responses.size() != 0 || offering)
      fail($sformatf("%0d memory responses never taken", responses.size()));
    check_counters();
    check_memory();
  endtask
  task automatic expect_slverr_read(bit [15:0] address);
    bit [31:0] data;
    bit [1:0] response;
    bit answered;
    register_access(0, address, '0, '0, data, response, answered);
    if (response != 2'b10 || data != 0)
      fail($sformatf("read of unmapped %h answered %0d with %h, expected SLVERR and 0", address, response, data));
  endtask

  task automatic expect_slverr_write(bit [15:0] address, bit [3:0] strobe);
    bit [31:0] ignored;
    bit [1:0] response;
    bit answered;
    register_access(1, address, 32'h0000_0055, strobe, ignored, response, answered);
    if (response != 2'b10)
      fail($sformatf("write to %h with strobe %h answered %0d, expected SLVERR", address, strobe, response));
  endtask

  // A write master that does not wait for responses. The address of each
  // write is presented as soon as the one before it is taken; its data
  // together with it (data_delay 0) or data_delay ctl_clk cycles after the
  // address is taken, and never before the data of the write before it is
  // taken. bready stays 1, and the responses are collected in order.
  task automatic axil_writes_pipelined(input bit [15:0] addresses[$], input bit [31:0] values[$],
                                       input bit [3:0] strobes[$], input int data_delay,
                                       output bit [1:0] responses[$], input string name);
    int count = addresses.size();
    int next_address = 0;
    int next_data = 0;
    int taken_at[$];
    int waited = 0;
    bit aw_taken;
    bit w_taken;
    responses = {};
    while (axil_lock)
      @(ctl_tick);
    axil_lock = 1;
    @(ctl_tick);
    axil_bready = 1;
    forever begin
      if (!axil_awvalid && next_address < count) begin
        axil_awaddr = addresses[next_address];
        axil_awvalid = 1;
      end
      if (!axil_wvalid && next_data < count
          && ((data_delay == 0 && next_data <= next_address)
              || (next_data < taken_at.size() && waited >= taken_at[next_data] + data_delay))) begin
        axil_wdata = values[next_data];
        axil_wstrb = strobes[next_data];
        axil_wvalid = 1;
      end
      aw_taken = axil_awvalid && axil_awready;
      w_taken = axil_wvalid && axil_wready;
      if (axil_bvalid) begin
        if (responses.size() >= next_address || responses.size() >= next_data)
          fail($sformatf("%s: write response %0d before its address and data were taken", name,
                         responses.size() + 1));
        responses.push_back(axil_bresp);
      end
      if (responses.size() == count)
        break;
      @(ctl_tick);
      waited++;
      if (aw_taken) begin
        axil_awvalid = 0;
        taken_at.push_back(waited);
        next_address++;
      end
      if (w_taken) begin
        axil_wvalid = 0;
        next_data++;
      end
      if (waited > 1000) begin
        fail($sformatf("%s: %0d of %0d writes answered (%0d addresses and %0d data taken)", name,
                       responses.size(), count, next_address, next_data));
        axil_timeouts++;
        break;
      end
    end
    @(ctl_tick);
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_bready = 0;
    axil_lock = 0;
  endtask

  task automatic expect_write_responses(bit [1:0] responses[$], bit [1:0] expected[$], string name);
    if (responses != expected)
      fail($sformatf("%s: responses %p, expected %p", name, responses, expected));
  endtask

  // a write and a read presented in the same cycle
  task automatic write_and_read_together(bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
    bit write_done = 0;
    bit read_done = 0;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    int waited = 0;
    while (axil_lock)
      @(ctl_tick);
    axil_lock = 1;
    @(ctl_tick);
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_araddr = address;
    axil_awvalid = 1;
    axil_wvalid = 1;
    axil_arvalid = 1;
    axil_bready = 1;
    axil_rready = 1;
    while (!(write_done && read_done) && waited < 4000) begin
      aw_taken = axil_awvalid && axil_awready;
      w_taken = axil_wvalid && axil_wready;
      ar_taken = axil_arvalid && axil_arready;
      if (axil_bvalid && axil_bready)
        write_done = 1;
      if (axil_rvalid && axil_rready) begin
        read_done = 1;
        read_data = axil_rdata;
      end
      @(ctl_tick);
      waited++;
      if (aw_taken)
        axil_awvalid = 0;
      if (w_taken)
        axil_wvalid = 0;
      if (ar_taken)
        axil_arvalid = 0;
      if (write_done)
        axil_bready = 0;
      if (read_done)
        axil_rready = 0;
    end
    if (!(write_done && read_done))
      fail("write and read presented together did not both complete");
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_arvalid = 0;
    axil_bready = 0;
    axil_rready = 0;
    axil_lock = 0;
    if (address == REG_EXEC_LIMIT)
      model.exec_limit = int'(data[15:0]);
  endtask

  // messages still waiting may read the table as it is now
  function automatic void allow_new_tables();
    foreach (pending[i])
      if (pending[i].received == 0) begin
        bit [31:0] entry = model.handler_table[pending[i].payload[7:0]];
        if (model.entry_valid(entry))
          pending[i].options.push_back(model.predict(pending[i].payload, entry, model.microcode));
      end
  endfunction

  task automatic table_write_in_traffic(bit [15:0] address, bit [31:0] data);
    alternate_table = model.handler_table;
    alternate_code = model.microcode;
    if (address >= REG_UCODE)
      alternate_code[(address - REG_UCODE) >> 2] = data;
    else
      alternate_table[(address - REG_HANDLER) >> 2] = data;
    alternate_on = 1;
    reg_write(address, data);
    alternate_on = 0;
    allow_new_tables();
  endtask

  // A handler that loops one instruction a cycle is given a limit below its
  // count about 555 cycles after its reply. It must end at once with the
  // limit error, well before the old limit of 1024.
  task automatic limit_lowered_in_run();
    longint start = cycle;
    longint replied;
    longint written;
    longint seen;
    longint replies_before = replies_seen;
    send(make_message(H_LIMIT, '0, operand(), operand(), operand()));
    while (replies_seen == replies_before && cycle - start < 2000)
      @(core_tick);
    if (replies_seen == replies_before) begin
      fail("the looping handler sent no reply");
      return;
    end
    replied = cycle;
    repeat (555) @(core_tick);
    reg_write(REG_EXEC_LIMIT, 100);
    written = cycle;
    wait_status(STATUS_IDLE, 1, 100, seen);
    note($sformatf("EXEC_LIMIT of 100 answered %0d cycles after the reply, STATUS.idle read %0d cycles later",
                   written - replied, seen - written));
    wait_done(2000);
    reg_write(REG_EXEC_LIMIT, EXEC_LIMIT_RESET);
    check_counters();
  endtask

  task automatic test_tables();
    bit [31:0] data;
    bit [31:0] config_word;
    bit [31:0] written[8];
    bit [33:0] x;
    int first;
    watchdog_cycles = 120000;
    power_up(0);

    // register map after reset
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_read(REG_CONFIG, config_word);
    if (config_word[7:4] != 8 || config_word[15:8] != 64)
      fail($sformatf("CONFIG reads %h", config_word));
    reg_expect(REG_CONTROL, 0, '1, "CONTROL after reset");
    reg_expect(REG_STATUS, 32'h1 << STATUS_IDLE, 32'h3f, "STATUS after reset");
    reg_expect(REG_EXEC_LIMIT, EXEC_LIMIT_RESET, 32'hffff, "EXEC_LIMIT after reset");
    for (bit [15:0] a = REG_MSG_COUNT; a <= REG_WAIT_COUNT; a += 4)
      reg_expect(a, 0, '1, $sformatf("counter %h after reset", a));

    // read-write registers and STATUS
    reg_write(REG_EXEC_LIMIT, 32'h1234);
    reg_expect(REG_EXEC_LIMIT, 32'h1234, 32'hffff, "EXEC_LIMIT");
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 32'h1, '1, "CONTROL");
    reg_expect(REG_STATUS, 0, 32'h9, "STATUS with enable only");
    reg_write(REG_CONTROL, 32'h2);
    reg_expect(REG_STATUS, 32'h8, 32'h9, "STATUS with tables_valid only");
    repeat (8) @(core_tick);
    if (msg_in_tready)
      fail("msg_in_tready is 1 with CONTROL.enable at 0");
    reg_write(REG_CONTROL, 32'h3);
    reg_expect(REG_STATUS, 32'h9, 32'h9, "STATUS enabled");

    // error responses, and nothing changes
    expect_slverr_read(16'h0014);
    expect_slverr_read(16'h0018);
    expect_slverr_read(16'h0038);
    expect_slverr_read(16'h0100);
    expect_slverr_read(16'h1000);
    expect_slverr_read(16'hfffc);
    expect_slverr_read(16'h0002);
    expect_slverr_read(16'h0405);
    expect_slverr_write(16'h0038, 4'hf);
    expect_slverr_write(16'h2000, 4'hf);
    expect_slverr_write(16'h0012, 4'hf);
    expect_slverr_write(REG_EXEC_LIMIT, 4'h3);
    expect_slverr_write(REG_CONTROL, 4'h1);
    expect_slverr_write(REG_UCODE + 16'd4, 4'h7);
    reg_expect(REG_EXEC_LIMIT, 32'h1234, 32'hffff, "EXEC_LIMIT after rejected writes");
    reg_expect(REG_CONTROL, 32'h3, '1, "CONTROL after rejected writes");
    // Writes whose address comes before their data, and writes presented
    // without waiting for the response to the last one. The write data taken
    // last was refused for its strobe, so the first case also shows that a
    // refused write's strobe does not refuse or drop a later write address.
    begin
      bit [1:0] responses[$];
      bit [31:0] back_to_back[$];
      axil_writes_pipelined('{REG_EXEC_LIMIT}, '{32'h0345}, '{4'hf}, 4, responses,
                            "address 4 cycles before data, after a refused write");
      expect_write_responses(responses, '{2'b00}, "address 4 cycles before data, after a refused write");
      reg_expect(REG_EXEC_LIMIT, 32'h0345, 32'hffff, "EXEC_LIMIT written with data 4 cycles after the address");
      // a register write, which is answered within a few cycles, and table
      // writes, which wait for their SRAMs, each presented as soon as the
      // address and data of the write before it are taken
      back_to_back = '{32'h0503, $urandom, $urandom, $urandom};
      axil_writes_pipelined('{REG_EXEC_LIMIT, REG_HANDLER + 16'(4 * 254), REG_UCODE + 16'(4 * 504),
                              REG_HANDLER + 16'(4 * 255)}, back_to_back, '{4'hf, 4'hf, 4'hf, 4'hf}, 0, responses,
                            "four writes back to back");
      expect_write_responses(responses, '{2'b00, 2'b00, 2'b00, 2'b00}, "four writes back to back");
      model.handler_table[254] = back_to_back[1];
      model.microcode[504] = back_to_back[2];
      model.handler_table[255] = back_to_back[3];
      reg_expect(REG_EXEC_LIMIT, 32'h0503, 32'hffff, "EXEC_LIMIT after four writes back to back");
      reg_expect(REG_HANDLER + 16'(4 * 254), back_to_back[1], '1, "HANDLER word 254 written back to back");
      reg_expect(REG_UCODE + 16'(4 * 504), back_to_back[2], '1, "UCODE word 504 written back to back");
      reg_expect(REG_HANDLER + 16'(4 * 255), back_to_back[3], '1, "HANDLER word 255 written back to back");
      axil_writes_pipelined('{REG_EXEC_LIMIT, REG_EXEC_LIMIT}, '{32'h0611, 32'h0612}, '{4'h3, 4'hf}, 2, responses,
                            "a refused write and a write behind it, data 2 cycles after each address");
      expect_write_responses(responses, '{2'b10, 2'b00},
                             "a refused write and a write behind it, data 2 cycles after each address");
      reg_expect(REG_EXEC_LIMIT, 32'h0612, 32'hffff, "EXEC_LIMIT after a refused write and a write behind it");
      model.exec_limit = 32'h0612;
    end
    begin
      bit [31:0] ignored;
      bit [1:0] response;
      bit answered;
      register_access(1, REG_ID, 32'h0, 4'hf, ignored, response, answered);
      register_access(1, REG_MSG_COUNT, 32'h77, 4'hf, ignored, response, answered);
    end
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(REG_MSG_COUNT, 0, '1, "MSG_COUNT after a write");
    write_and_read_together(REG_EXEC_LIMIT, 32'h0777, data);
    if (data[15:0] != 16'h0777)
      fail($sformatf("read presented with a write returned %h, the write is served first", data));

    // tables read back as written
    for (int i = 0; i < 4; i++) begin
      written[i] = $urandom;
      written[4 + i] = $urandom;
      reg_write(REG_HANDLER + 16'(4 * (250 + i)), written[i]);
      reg_write(REG_UCODE + 16'(4 * (500 + i)), written[4 + i]);
    end
    for (int i = 0; i < 4; i++) begin
      reg_expect(REG_HANDLER + 16'(4 * (250 + i)), written[i], '1, "HANDLER word");
      reg_expect(REG_UCODE + 16'(4 * (500 + i)), written[4 + i], '1, "UCODE word");
    end

    // every opcode against the model
    reg_write(REG_EXEC_LIMIT, EXEC_LIMIT_RESET);
    load_handlers('{H_ISA, H_BAD_OPCODE, H_OUT_OF_RANGE, H_LIMIT, H_FLAGGED, H_INVALID, H_EMPTY, H_LIMIT_LOCK,
                    H_ATOMIC, H_ALTERNATE, H_LATE_RANGE});
    for (int a = A_ALTERNATE_B; a < A_ALTERNATE_B + 4; a++)
      reg_write(REG_UCODE + 16'(4 * a), library_code[a]);
    for (int k = 0; k < 40; k++)
      send(make_message(H_ISA, 34'($urandom), operand(), operand(), 64'(private_base())));
    wait_done(20000);

    // the three error ends, the error flag and the drops
    reg_write(REG_EXEC_LIMIT, 40);
    for (int k = 0; k < 2; k++) begin
      send(make_message(H_BAD_OPCODE, '0, operand(), operand(), operand()));
      send(make_message(H_OUT_OF_RANGE, '0, operand(), operand(), operand()));
      send(make_message(H_LIMIT, '0, operand(), operand(), operand()));
      send(make_message(H_FLAGGED, '0, operand(), operand(), operand()));
      send(make_message(H_INVALID, '0, operand(), operand(), operand()));
      send(make_message(H_EMPTY, '0, operand(), operand(), operand()));
      send(make_message(H_ISA, '0, operand(), operand(), 64'(private_base())), 0);
    end

    // a beat without tlast dropped in the cycle of a drop for an invalid entry
    for (int gap = 0; gap < 6; gap++) begin
      send(make_message(H_INVALID, '0, operand(), operand(), operand()));
      send(make_message(H_ISA, '0, operand(), operand(), 64'(private_base())), 0, gap);
    end
    wait_done(4000);
    check_counters();

    // a lock held by a handler that ends at the limit is released
    x = lock_address(2'd1, 8'd5, 24'h900);
    send(make_message(H_LIMIT_LOCK, x, operand(), operand(), operand()));
    send(atomic_message(x, 0));
    wait_done(8000);
    reg_expect(REG_WAIT_COUNT, 1, '1, "WAIT_COUNT after one conflict");
    reg_write(REG_EXEC_LIMIT, EXEC_LIMIT_RESET);
    check_counters();
    limit_lowered_in_run();

    // out of range into another row, once on every lane
    for (int k = 0; k < total_lanes; k++)
      send(make_message(H_LATE_RANGE, '0, operand(), 64'(150 + 2 * k), operand()));
    wait_done(8000);
    check_counters();

    // handler entry rewritten during traffic
    first = accepted_total;
    for (int k = 0; k < 120; k++)
      send(make_message(H_ALTERNATE, '0, operand(), operand(), operand()), 1, 1);
    while (accepted_total < first + 40)
      @(core_tick);
    table_write_in_traffic(REG_HANDLER + 16'(4 * H_ALTERNATE), handler_entry(A_ALTERNATE_B, 4, 0, 1));
    while (accepted_total < first + 80)
      @(core_tick);

    // microcode word rewritten during traffic
    table_write_in_traffic(REG_UCODE + 16'(4 * A_ALTERNATE_B), alu_imm(OP_ADDI, 4, 1, 3));
    wait_done(20000);
    check_counters();
    check_memory();
  endtask

  // traffic that keeps lanes, memory and the reply queue busy
  function automatic void mixed_traffic(int count, bit [33:0] shared);
    for (int k = 0; k < count; k++)
      case ($urandom % 4)
        0: send(atomic_message(shared, $urandom % 4));
        1: send(delay_message($urandom % 30));
        default: send(ldst_message());
      endcase
  endfunction

  task automatic core_reset_in_transfer(int offset);
    bit [31:0] ignored;
    bit [1:0] response;
    bit answered;
    bit [31:0] value = 32'h300 + 32'(offset);
    bit [31:0] data;
    longint answer_cycle = 0;
    longint rise_cycle = 0;
    fork
      begin
        register_access(1, REG_EXEC_LIMIT, value, 4'hf, ignored, response, answered);
        answer_cycle = cycle;
      end
      begin
        ctl_edge();
        repeat (offset) ctl_edge();
        core_reset_pulse(CORE_RESET_CYCLES, 1);
        rise_cycle = cycle;
      end
    join
    if (!answered || response != 2'b00)
      fail($sformatf("write with core reset %0d ctl cycles in: answered %0b response %0d", offset, answered,
                     response));
    reg_read(REG_EXEC_LIMIT, data);
    if (answer_cycle > rise_cycle && data[15:0] != value[15:0])
      fail($sformatf("write answered after core reset %0d ctl cycles in, EXEC_LIMIT reads %h", offset, data));
    if (data[15:0] != value[15:0] && data[15:0] != 16'(EXEC_LIMIT_RESET))
      fail($sformatf("EXEC_LIMIT reads %h after core reset %0d ctl cycles into a write", data, offset));
    model.exec_limit = int'(data[15:0]);
  endtask

  // A write and a read are taken together at the first ctl_clk edge of a core
  // reset, which falls in the second core_clk cycle of a ctl_clk cycle in
  // phase 0 and in the first one in phase 1. Both wait for the end of the
  // reset, and the read, served after the write, returns the written value.
  task automatic access_pair_at_core_reset(int phase);
    bit [31:0] value = 32'h0a50 + 32'(phase);
    bit [31:0] read_data = '0;
    bit [1:0] write_response = 2'b11;
    bit [1:0] read_response = 2'b11;
    bit aw_taken = 0;
    bit w_taken = 0;
    bit ar_taken = 0;
    bit write_done = 0;
    bit read_done = 0;
    bit ready_before = 0;
    bit reset_at_edge = 0;
    longint taken_cycle = 0;
    longint fall_cycle = 0;
    longint rise_cycle = 0;
    longint write_cycle = 0;
    longint read_cycle = 0;
    int waited = 0;
    while (axil_lock)
      @(ctl_tick);
    axil_lock = 1;
    fork
      begin
        if (phase == 0) begin
          @(ctl_tick);
          @(after_edge);
        end else
          ctl_edge();
        fall_cycle = cycle;
        core_reset_pulse(CORE_RESET_CYCLES, 1);
        rise_cycle = cycle;
      end
      begin
        if (phase == 1)
          ctl_edge();
        @(ctl_tick);
        axil_awaddr = REG_EXEC_LIMIT;
        axil_wdata = value;
        axil_wstrb = 4'hf;
        axil_araddr = REG_EXEC_LIMIT;
        axil_awvalid = 1;
        axil_wvalid = 1;
        axil_arvalid = 1;
        axil_bready = 1;
        axil_rready = 1;
        ready_before = axil_awready && axil_wready && axil_arready;
        taken_cycle = cycle + 1;
        while (!(write_done && read_done) && waited < 1000) begin
          if (axil_awvalid && axil_awready)
            aw_taken = 1;
          if (axil_wvalid && axil_wready)
            w_taken = 1;
          if (axil_arvalid && axil_arready)
            ar_taken = 1;
          if (axil_bvalid && axil_bready) begin
            write_done = 1;
            write_response = axil_bresp;
            write_cycle = cycle;
          end
          if (axil_rvalid && axil_rready) begin
            read_done = 1;
            read_response = axil_rresp;
            read_data = axil_rdata;
            read_cycle = cycle;
          end
          @(ctl_tick);
          if (waited == 0)
            reset_at_edge = core_low_at_ctl_edge;
          waited++;
          if (aw_taken)
            axil_awvalid = 0;
          if (w_taken)
            axil_wvalid = 0;
          if (ar_taken)
            axil_arvalid = 0;
          if (write_done)
            axil_bready = 0;
          if (read_done)
            axil_rready = 0;
        end
      end
    join
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_arvalid = 0;
    axil_bready = 0;
    axil_rready = 0;
    axil_lock = 0;

    if (!ready_before || !reset_at_edge)
      fail($sformatf("phase %0d: the accesses were not taken at the first ctl_clk edge of the core reset", phase));
    if (!(write_done && read_done))
      fail($sformatf("phase %0d: write answered %0b and read answered %0b after a core reset", phase, write_done,
                     read_done));
    if (write_done && (write_cycle <= rise_cycle || write_response != 2'b00))
      fail($sformatf("phase %0d: write answered %0d in cycle %0d, core reset from cycle %0d to %0d", phase,
                     write_response, write_cycle, fall_cycle, rise_cycle));
    if (read_done && (read_cycle <= rise_cycle || read_response != 2'b00 || read_data[15:0] != value[15:0]))
      fail($sformatf("phase %0d: read answered %0d with %h in cycle %0d, expected %h after cycle %0d", phase,
                     read_response, read_data, read_cycle, value, rise_cycle));
    if (write_done && read_done && read_cycle < write_cycle)
      fail($sformatf("phase %0d: the read was answered before the write", phase));
    model.exec_limit = int'(value[15:0]);
    note($sformatf("phase %0d: taken at the end of cycle %0d, core reset in cycles %0d to %0d, answered in %0d and %0d",
                   phase, taken_cycle, fall_cycle, rise_cycle, write_cycle, read_cycle));
  endtask

  // One access is taken at a ctl_clk edge (cycle 0), and core_rst_n is first
  // sampled low offset cycles later. Kind 0 writes EXEC_LIMIT, kind 1 writes
  // CONTROL and kind 2 reads CONTROL. No response may rise in the core reset.
  // A response before it shows the registers as they were, the reset then
  // undoing a write, and a response after it shows them after the reset with
  // the access carried out.
  task automatic access_across_core_reset(int kind, int offset);
    bit write = kind < 2;
    bit [15:0] address = kind == 0 ? REG_EXEC_LIMIT : REG_CONTROL;
    bit [31:0] value = kind == 0 ? 32'd390 : 32'd1;
    bit [31:0] reset_value = kind == 0 ? 32'(EXEC_LIMIT_RESET) : 32'd0;
    string name = kind == 0 ? "write of EXEC_LIMIT" : kind == 1 ? "write of CONTROL" : "read of CONTROL";
    string outcome = write ? "the register reads" : "it returned";
    bit [31:0] expected;
    bit [31:0] data;
    bit [31:0] read_data = '0;
    bit [1:0] response = 2'b11;
    bit taken;
    bit answered = 0;
    bit answered_early = 0;
    bit answered_in_reset = 0;
    int answer_edge = -1;

    if (kind == 2)
      reg_write(REG_CONTROL, 32'h3);
    while (axil_lock)
      @(ctl_tick);
    axil_lock = 1;
    @(ctl_tick);
    if (write) begin
      axil_awaddr = address;
      axil_wdata = value;
      axil_wstrb = 4'hf;
      axil_awvalid = 1;
      axil_wvalid = 1;
      axil_bready = 1;
      taken = axil_awready && axil_wready;
    end else begin
      axil_araddr = address;
      axil_arvalid = 1;
      axil_rready = 1;
      taken = axil_arready;
    end
    ctl_edge();
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_arvalid = 0;

    // core_clk edges counted from the handshake
    fork
      begin
        repeat (offset - 1)
          @(after_edge);
        core_reset_pulse(CORE_RESET_CYCLES, 1);
      end
      begin
        int edge_count = 0;
        while (!answered && edge_count < 2000) begin
          @(after_edge);
          edge_count++;
          if (ctl_clk && (write ? axil_bvalid : axil_rvalid)) begin
            answered = 1;
            answer_edge = edge_count;
            answered_early = edge_count < offset;
            answered_in_reset = core_low_at_core_edge;
            response = write ? axil_bresp : axil_rresp;
            read_data = axil_rdata;
          end
        end
        ctl_edge();
        axil_bready = 0;
        axil_rready = 0;
      end
    join
    axil_lock = 0;

    if (!taken)
      fail($sformatf("%s with a core reset %0d cycles in: the port was not ready", name, offset));
    if (!answered) begin
      fail($sformatf("%s with a core reset %0d cycles in got no response", name, offset));
      return;
    end
    if (answered_in_reset)
      fail($sformatf("%s answered in cycle %0d, inside a core reset first sampled in cycle %0d", name, answer_edge,
                     offset));
    if (response != 2'b00)
      fail($sformatf("%s with a core reset %0d cycles in answered %0d", name, offset, response));
    if (write) begin
      expected = answered_early ? reset_value : value;
      reg_read(address, data);
    end else begin
      expected = answered_early ? 32'h3 : 32'h0;
      data = read_data;
    end
    if (data != expected)
      fail($sformatf("%s answered in cycle %0d, core reset first sampled in cycle %0d: %s %h, expected %h", name,
                     answer_edge, offset, outcome, data, expected));
    if (kind == 0)
      model.exec_limit = int'(data[15:0]);
  endtask

  task automatic test_reset_core();
    bit [33:0] shared = lock_address(2'd1, 8'd66, 24'hb00);
    bit [7:0] held_tags[$];
    bit [7:0] first_tag;
    bit [7:0] last_tag;
    bit lane_loaded[bit [7:0]];
    bit [31:0] data;
    bit [1:0] response;
    bit answered;
    longint start;
    longint rise;
    longint first_answer;
    longint last_answer;
    watchdog_cycles = 120000;
    power_up(1);
    reg_write(REG_EXEC_LIMIT, 16000);
    load_handlers('{H_LDST, H_ATOMIC, H_DELAY, H_LOAD_DELAY});
    enable();

    // core reset alone in mid-traffic; the first two loads taken are given no
    // response, so that two lanes are certain to wait on memory at the reset
    log_memory = 1;
    reply_ready_percent = 30;
    hold_loads = 2;
    send(ldst_message());
    send(ldst_message());
    mixed_traffic(120, shared);
    start = cycle;
    while (hold_loads > 0 && cycle - start < 2000)
      @(core_tick);
    if (hold_loads > 0)
      fail("the loads to hold through the core reset never reached mem_req");
    repeat (300) @(core_tick);
    foreach (responses[i])
      if (responses[i].held)
        held_tags.push_back(responses[i].tag);
    if (held_tags.size() != 2) begin
      fail($sformatf("%0d loads held at the core reset, expected two", held_tags.size()));
      held_tags = '{8'hff, 8'hff};
    end
    first_tag = held_tags[0];
    last_tag = held_tags[1];
    note($sformatf("loads of tags %h and %h outstanding through the reset", first_tag, last_tag));

    // the reset ends on a ctl_clk edge, a register read starts in the first
    // cycle after it, and the held loads are answered in the first cycle with
    // mem_rsp_ready at 1 and in the last cycle of the drain window. No
    // response is offered during the reset, so that the first one after it is
    // the held one.
    pause_offers = 1;
    repeat (4) @(core_tick);
    ctl_edge();
    core_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(after_edge);
    core_rst_n = 1;
    rise = cycle + 1;
    foreach (responses[i])
      if (responses[i].held) begin
        responses[i].held = 0;
        responses[i].due = responses[i].tag == first_tag ? 0 : rise + DRAIN_CYCLES - 1;
      end
    pause_offers = 0;
    register_access(0, REG_ID, '0, '0, data, response, answered, 1);
    if (!answered || data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after core reset returned %h", data));
    reply_ready_percent = 100;
    reg_expect(REG_CONTROL, 0, '1, "CONTROL after core reset");
    reg_expect(REG_MSG_COUNT, 0, '1, "MSG_COUNT after core reset");
    reg_expect(REG_EXEC_LIMIT, EXEC_LIMIT_RESET, 32'hffff, "EXEC_LIMIT after core reset");
    wait_ready_to_run();

    // one load on every lane: the handlers outlast the issue of all of them,
    // so each lane takes exactly one, and its reply carries the loaded word
    reg_write(REG_EXEC_LIMIT, 16000);
    enable();
    for (int k = 0; k < total_lanes; k++)
      send(make_message(H_LOAD_DELAY, '0, 64'(private_base()), 64'd100, operand()));
    wait_done(20000);
    first_answer = -1;
    last_answer = -1;
    foreach (memory_log[i])
      if (memory_log[i].cycle >= rise) begin
        if (memory_log[i].kind == EVENT_ANSWERED && memory_log[i].tag == first_tag && first_answer < 0)
          first_answer = memory_log[i].cycle;
        if (memory_log[i].kind == EVENT_ANSWERED && memory_log[i].tag == last_tag && last_answer < 0)
          last_answer = memory_log[i].cycle;
        if (memory_log[i].kind == EVENT_TAKEN && !memory_log[i].write && memory_log[i].cycle >= rise + DRAIN_CYCLES)
          lane_loaded[memory_log[i].tag] = 1;
      end
    note($sformatf("stale responses to tags %h and %h taken in cycles %0d and %0d after core reset", first_tag,
                   last_tag, first_answer - rise, last_answer - rise));
    if (first_answer != rise + 1 || last_answer != rise + DRAIN_CYCLES - 1)
      fail($sformatf("stale responses taken in cycles %0d and %0d of the drain window, expected 1 and %0d",
                     first_answer - rise, last_answer - rise, DRAIN_CYCLES - 1));
    for (int t = 0; t < 8; t++)
      for (int l = 0; l < lanes; l++)
        if (!lane_loaded.exists(8'(8 * t + l)))
          fail($sformatf("lane %0d of tile %0d sent no load after the core reset", l, t));
    log_memory = 0;
    check_counters();
    check_memory();

    // core reset in each ctl_clk cycle of a register write
    for (int offset = 0; offset < 12; offset++)
      core_reset_in_transfer(offset);

    // a write and a read taken at the first ctl_clk edge of a core reset
    for (int phase = 0; phase < 2; phase++)
      access_pair_at_core_reset(phase);
    reg_expect(REG_EXEC_LIMIT, 32'h0a51, 32'hffff, "EXEC_LIMIT after the accesses taken at a core reset");

    // core reset in each cycle from a handshake to its response
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 1; offset <= 12; offset++)
        access_across_core_reset(kind, offset);
    wait_ready_to_run();

    // every reset at its minimum length together, in mid-traffic
    reg_write(REG_EXEC_LIMIT, 16000);
    enable();
    mixed_traffic(60, shared);
    repeat (200) @(core_tick);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      ctl_reset_pulse(CTL_RESET_CYCLES);
      tck_reset_pulse(TCK_RESET_CYCLES);
    join
    wait_ready_to_run();
    reg_write(REG_EXEC_LIMIT, 16000);
    enable();
    mixed_traffic(60, shared);
    wait_done(20000);
    check_counters();
    check_memory();
  endtask

  // A write and a read are taken together at the first ctl_clk edge of a
  // ctl_rst_n. Neither is answered, and the write may or may not take effect.
  task automatic access_pair_at_ctl_reset();
    bit [31:0] value = 32'h0b50;
    bit [31:0] previous;
    bit [31:0] data;
    bit ready_before = 0;
    bit reset_at_edge = 0;
    bit responded = 0;
    reg_read(REG_EXEC_LIMIT, previous);
    while (axil_lock)
      @(ctl_tick);
    axil_lock = 1;
    fork
      ctl_reset_pulse(CTL_RESET_CYCLES);
      begin
        ctl_edge();
        @(ctl_tick);
        axil_awaddr = REG_EXEC_LIMIT;
        axil_wdata = value;
        axil_wstrb = 4'hf;
        axil_araddr = REG_EXEC_LIMIT;
        axil_awvalid = 1;
        axil_wvalid = 1;
        axil_arvalid = 1;
        axil_bready = 1;
        axil_rready = 1;
        ready_before = axil_awready && axil_wready && axil_arready;
        @(ctl_tick);
        reset_at_edge = ctl_low_at_ctl_edge;
        axil_awvalid = 0;
        axil_wvalid = 0;
        axil_arvalid = 0;
        repeat (CTL_RESET_CYCLES + 40) begin
          if (axil_bvalid || axil_rvalid)
            responded = 1;
          @(ctl_tick);
        end
      end
    join
    axil_bready = 0;
    axil_rready = 0;
    axil_lock = 0;
    if (!ready_before || !reset_at_edge)
      fail("the accesses were not taken at the first ctl_clk edge of ctl_rst_n");
    if (responded)
      fail("an access taken at the first ctl_clk edge of ctl_rst_n was answered");
    reg_read(REG_EXEC_LIMIT, data);
    if (data != value && data != previous)
      fail($sformatf("EXEC_LIMIT reads %h after a write taken at the first edge of ctl_rst_n", data));
    model.exec_limit = int'(data[15:0]);
  endtask

  task automatic ctl_reset_in_transfer(int offset, bit read);
    bit [31:0] ignored;
    bit [1:0] response;
    bit answered;
    bit [31:0] previous;
    bit [31:0] value = 32'h500 + 32'(offset);
    bit [31:0] data;
    reg_read(REG_EXEC_LIMIT, previous);
    fork
      if (read)
        register_access(0, REG_ID, '0, '0, data, response, answered);
      else
        register_access(1, REG_EXEC_LIMIT, value, 4'hf, ignored, response, answered);
      begin
        ctl_edge();
        repeat (offset) ctl_edge();
        ctl_rst_n = 0;
        repeat (CTL_RESET_CYCLES) ctl_edge();
        ctl_rst_n = 1;
        register_access(0, REG_EXEC_LIMIT, '0, '0, data, response, answered, 1);
        if (!answered || response != 0)
          fail("register read in the first cycle after ctl_rst_n failed");
      end
    join
    if (read)
      return;
    reg_read(REG_EXEC_LIMIT, data);
    if (data != value && data != previous)
      fail($sformatf("EXEC_LIMIT reads %h after ctl reset %0d cycles into a write of %h", data, offset, value));
    model.exec_limit = int'(data[15:0]);
  endtask

  task automatic test_reset_other();
    bit [33:0] shared = lock_address(2'd2, 8'd12, 24'hc00);
    bit [31:0] data;
    bit [1:0] response;
    bit answered;
    watchdog_cycles = 120000;
    power_up(0);
    reg_write(REG_EXEC_LIMIT, 16000);
    load_handlers('{H_LDST, H_ATOMIC, H_DELAY});
    enable();

    // ctl reset alone: message traffic goes on
    mixed_traffic(100, shared);
    repeat (200) @(core_tick);
    ctl_edge();
    ctl_rst_n = 0;
    repeat (CTL_RESET_CYCLES) ctl_edge();
    ctl_rst_n = 1;
    register_access(0, REG_ID, '0, '0, data, response, answered, 1);
    if (!answered || data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after ctl_rst_n returned %h", data));
    wait_done(20000);
    reg_expect(REG_CONTROL, 32'h3, '1, "CONTROL after ctl reset");
    check_counters();

    // ctl reset in each cycle of a register write and of a read
    for (int offset = 0; offset < 12; offset++)
      ctl_reset_in_transfer(offset, 0);
    for (int offset = 0; offset < 12; offset += 3)
      ctl_reset_in_transfer(offset, 1);
    access_pair_at_ctl_reset();
    reg_write(REG_EXEC_LIMIT, 16000);

    // tck reset alone in mid-traffic and in mid-scan
    mixed_traffic(100, shared);
    network_write(1, 0);
    key_write = lock_key;
    fork
      begin
        build_scan(1, 0);
        ijtag_scan(1);
        if (!scan_aborted)
          fail("tck_rst_n did not reach the scan in progress");
      end
      begin
        repeat (60) @(posedge tck);
        tck_reset_pulse(TCK_RESET_CYCLES);
      end
    join
    check_path("in the first scan after tck_rst_n");
    network_write(1, 0);
    check_path("with the SIB open");
    wait_done(20000);
    check_counters();
    check_memory();
  endtask
  // both ways of one entry per bank can be held at once
  task automatic check_ways_free(int round);
    bit [33:0] x[4];
    bit [33:0] y[4];
    longint start = cycle;
    for (int b = 0; b < 4; b++) begin
      x[b] = lock_address(2'(b), 8'(9 + round), 24'(32'hd00 + 16 * round + b));
      y[b] = lock_address(2'(b), 8'(9 + round), 24'(32'hd08 + 16 * round + b));
      send(atomic_message(x[b], 60));
      send(atomic_message(y[b], 60));
    end
    wait_done(6000);
    for (int b = 0; b < 4; b++)
      if (first_event(EVENT_TAKEN, 0, counter_of(y[b]), start) > first_event(EVENT_TAKEN, 1, counter_of(x[b]), start) ||
          first_event(EVENT_TAKEN, 0, counter_of(x[b]), start) > first_event(EVENT_TAKEN, 1, counter_of(y[b]), start))
        fail($sformatf("bank %0d: two addresses in one entry were not held together after BIST", b));
  endtask

  // one BIST run started in mid-traffic; returns when it is over
  task automatic bist_in_traffic(bit [10:0] engines, bit continuous, int run_cycles, bit [33:0] shared,
                                 bit fetch_traffic);
    longint scan_cycles = longint'(real'(expected_path() + 4) * 20.0 / period_ns);
    longint update_cycle;
    longint clear_cycle;
    longint last_active;
    int taken_before;
    bit [31:0] status;

    // traffic timed to be running at the update
    fork
      bist_set(engines, continuous ? engines : 11'd0);
      begin
        repeat (scan_cycles - 300) @(core_tick);
        if (fetch_traffic)
          for (int k = 0; k < 8; k++)
            send(make_message(H_HOPPER, '0, operand(), 64'd150, operand()));
        mixed_traffic(80, shared);
      end
    join
    update_cycle = cycle;
    taken_before = accepted_total;
    if (continuous)
      repeat (run_cycles) @(core_tick);
    else
      wait_engines(engines, run_cycles);

    // capture the result and clear the run bits in one scan
    bist_set('0, '0);
    for (int e = 0; e < 11; e++)
      if (engines[e] && !continuous && (!bist_read[e][3] || bist_read[e][4] || bist_read[e][2]))
        fail($sformatf("BIST %s: busy %0b done %0b fail %0b address %h", engine_name[e], bist_read[e][2],
                       bist_read[e][3], bist_read[e][4], bist_read[e][15:8]));
    last_active = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BIST_ACTIVE])
        break;
      last_active = cycle;
      if (cycle - update_cycle > 40000) begin
        fail("STATUS.bist_active never fell");
        break;
      end
    end
    clear_cycle = cycle;
    for (int i = taken_before; i < accepted_total; i++)
      if (accept_cycles[i] > update_cycle + 8 && accept_cycles[i] < last_active - 30)
        fail($sformatf("message taken in cycle %0d during BIST", accept_cycles[i]));
    note($sformatf("BIST on %h: started in cycle %0d, done and cleared by cycle %0d", engines, update_cycle,
                   clear_cycle));
  endtask

  status_crossing_check u_status_crossing ();

  task automatic test_bist();
    bit [33:0] shared = lock_address(2'd3, 8'd21, 24'he00);
    bit [31:0] status;
    longint seen;
    longint stop_cycle;
    int first;
    watchdog_cycles = 200000;
    power_up(0);
    reg_write(REG_EXEC_LIMIT, 16000);
    load_handlers('{H_ATOMIC, H_LDST, H_HOPPER, H_DELAY});
    enable();
    log_memory = 1;
    network_write(1, 0);

    // queue engine, then the reply queue and lock banks, each in mid-traffic
    bist_in_traffic(11'h001, 0, 20000, shared, 0);
    wait_done(20000);
    check_ways_free(0);
    bist_in_traffic(11'h03e, 0, 30000, shared, 0);
    wait_done(20000);
    check_ways_free(1);

    // code engines behind the locking SIB, with lanes fetching rows
    key_write = lock_key;
    network_write(1, 1);
    if (!lsib_open)
      fail("locking SIB did not open with the key");
    bist_in_traffic(11'h7c0, 0, 30000, shared, 1);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_RELOAD_NEEDED])
      fail($sformatf("STATUS %h after BIST on the code memories, reload_needed expected", status));
    if (status[STATUS_IDLE] && pending.size() > 0)
      fail($sformatf("every lane idle after BIST on the code memories with %0d handlers still owing replies",
                     pending.size()));
    first = accepted_total;
    repeat (300) @(core_tick);
    if (accepted_total != first)
      fail("message taken after BIST on the code memories before tables_valid was written");
    for (int i = 0; i < 512; i++)
      model.microcode[i] = '0;
    for (int i = 0; i < 256; i++)
      model.handler_table[i] = '0;
    load_handlers('{H_ATOMIC, H_LDST, H_HOPPER, H_DELAY});
    enable();
    reg_read(REG_STATUS, status);
    if (status[STATUS_RELOAD_NEEDED])
      fail("STATUS.reload_needed still set after tables_valid was written");
    wait_done(10000);
    check_ways_free(2);

    // tck reset stops a continuous run
    network_write(1, 0);
    bist_set(11'h001, 11'h001);
    mixed_traffic(40, shared);
    repeat (1500) @(core_tick);
    reg_expect(REG_STATUS, 32'h1 << STATUS_BIST_ACTIVE, 32'h1 << STATUS_BIST_ACTIVE, "STATUS in a continuous run");
    tck_reset_pulse(TCK_RESET_CYCLES);
    stop_cycle = cycle;
    wait_status(STATUS_BIST_ACTIVE, 0, 6000, seen);
    note($sformatf("continuous run over %0d cycles after tck_rst_n", seen - stop_cycle));
    wait_done(20000);
    check_ways_free(3);
    u_status_crossing.run_cases();
    check_counters();
    check_memory();
  endtask

  // the key goes in with the SIB closing at the same update, so that the
  // path left is short: 3 bits with the locking SIB shut, 83 with it open
  task automatic lsib_try_key(string when);
    if (!sib_open)
      network_write(1, 0);
    key_write = lock_key;
    network_write(0, 1);
    check_path(when);
  endtask

  task automatic test_lsib();
    watchdog_cycles = 200000;
    power_up(0);

    // path lengths with the SIB and the locking SIB shut and open
    check_path("after reset");
    network_write(1, 0);
    check_path("with the SIB open");
    key_write = lock_key;
    network_write(1, 1);
    check_path("with the right key");
    network_write(0, 1);
    check_path("with the SIB shut and the locking SIB open");
    network_write(0, 0);
    check_path("with both shut");

    // a wrong key springs the trap
    network_write(1, 0);
    key_write = lock_key ^ 64'h1;
    network_write(1, 1);
    check_path("after a wrong key");
    lsib_try_key("with the right key after the trap sprang");

    // the trap survives tck_rst_n, ctl_rst_n and a test_mode and scan_en pulse
    tck_reset_pulse(TCK_RESET_CYCLES);
    check_path("after tck_rst_n");
    lsib_try_key("with the right key after tck_rst_n");
    ctl_reset_pulse(CTL_RESET_CYCLES);
    lsib_try_key("with the right key after ctl_rst_n");
    @(after_edge);
    test_mode = 1;
    repeat (24) @(after_edge);
    scan_en = 1;
    repeat (8) @(after_edge);
    scan_en = 0;
    repeat (8) @(after_edge);
    test_mode = 0;
    repeat (40) @(core_tick);
    lsib_try_key("with the right key after a test_mode pulse");

    // only core_rst_n clears it
    core_reset_pulse(CORE_RESET_CYCLES);
    lsib_try_key("with the right key after core_rst_n");

    // the trap bit springs it too
    trap_write = 1;
    network_write(1, 0);
    trap_write = 0;
    check_path("after the trap bit was written");
    lsib_try_key("with the right key after the trap bit");
    core_reset_pulse(CORE_RESET_CYCLES);
    lsib_try_key("with the right key after a second core_rst_n");
  endtask

  // Microcode writes across a test_mode change. Each case writes a word of
  // its own in a handler that adds every word's immediate into r4, so that a
  // word left old in any copy changes the stored and replied sum of a message
  // run from that copy. A write answered OKAY must be in all four copies; one
  // that is not answered (the forced reset ends it) is written again after
  // test mode, since it may or may not have taken effect.
  localparam int H_CODE_PROBE = 23;
  localparam int CODE_PROBE_START = 400;
  localparam int CODE_PROBE_WORDS = 15;
  localparam int CODE_PROBE_HOLD = 60;

  string code_probe_outcomes = "";

  function automatic bit [31:0] code_probe_word(int k, bit written);
    return alu_imm(OP_ADDI, 4, 4, written ? (1 << k) : 0);
  endfunction

  task automatic load_code_probe();
    for (int k = 0; k < CODE_PROBE_WORDS; k++)
      reg_write(REG_UCODE + 16'(4 * (CODE_PROBE_START + k)), code_probe_word(k, 0));
    reg_write(REG_UCODE + 16'(4 * (CODE_PROBE_START + CODE_PROBE_WORDS)), store(4, 1, 0));
    reg_write(REG_UCODE + 16'(4 * (CODE_PROBE_START + CODE_PROBE_WORDS + 1)), alu(OP_OR, 5, 0, 0));
    reg_write(REG_UCODE + 16'(4 * (CODE_PROBE_START + CODE_PROBE_WORDS + 2)), reply(4));
    reg_write(REG_UCODE + 16'(4 * (CODE_PROBE_START + CODE_PROBE_WORDS + 3)), finish(0));
    reg_write(REG_HANDLER + 16'(4 * H_CODE_PROBE), handler_entry(CODE_PROBE_START, CODE_PROBE_WORDS + 4, 0, 1));
  endtask

  // the forced reset clears the counters and the execution limit
  function automatic void forced_reset_seen();
    pending = {};
    model.clear_counters();
    model.exec_limit = EXEC_LIMIT_RESET;
    release_counters();
  endfunction

  task automatic ucode_write_across_test_mode(int offset, int hold, bit written);
    int word = CODE_PROBE_START + offset;
    bit [15:0] address = REG_UCODE + 16'(4 * word);
    bit [31:0] value = code_probe_word(offset, written);
    bit [31:0] data;
    bit [1:0] response = 2'b11;
    bit taken;
    bit answered = 0;
    int answer_edge = -1;
    longint seen;
    string outcome;

    while (axil_lock)
      @(ctl_tick);
    axil_lock = 1;
    @(ctl_tick);
    axil_awaddr = address;
    axil_wdata = value;
    axil_wstrb = 4'hf;
    axil_awvalid = 1;
    axil_wvalid = 1;
    axil_bready = 1;
    taken = axil_awready && axil_wready;
    @(after_edge);
    if (offset == 0)
      test_mode = 1;
    ctl_edge();
    axil_awvalid = 0;
    axil_wvalid = 0;

    // core_clk edges counted from the handshake
    fork
      begin
        if (offset > 0) begin
          repeat (offset - 1)
            @(after_edge);
          test_mode = 1;
        end
        repeat (hold)
          @(after_edge);
        test_mode = 0;
      end
      begin
        int edge_count = 0;
        while (!answered && edge_count < CODE_PROBE_HOLD + 40) begin
          @(after_edge);
          edge_count++;
          if (ctl_clk && axil_bvalid) begin
            answered = 1;
            answer_edge = edge_count;
            response = axil_bresp;
          end
        end
        ctl_edge();
        axil_bready = 0;
      end
    join
    axil_lock = 0;
    forced_reset_seen();
    repeat (40)
      @(core_tick);
    wait_status(STATUS_INIT_BUSY, 0, 2000, seen);

    if (!taken)
      fail($sformatf("microcode write with test_mode raised %0d cycles in for %0d: the port was not ready", offset,
                     hold));
    if (answered && response == 2'b00)
      model.microcode[word] = value;
    else if (answered && response != 2'b10)
      fail($sformatf("microcode write with test_mode raised %0d cycles in for %0d answered %0d in cycle %0d",
                     offset, hold, response, answer_edge));
    if (!answered)
      outcome = "not answered";
    else if (response == 2'b00)
      outcome = "answered OKAY";
    else
      outcome = $sformatf("answered %0d", response);
    code_probe_outcomes = {code_probe_outcomes, $sformatf(" %0d: %s;", offset, outcome)};
    // a write that was not answered may have taken effect or not
    reg_read(address, data);
    if (data != model.microcode[word] && !(data == value && !answered))
      fail($sformatf("microcode write with test_mode raised %0d cycles in for %0d, %s: the word reads %h, expected %h",
                     offset, hold, outcome, data, model.microcode[word]));
    if (!answered)
      reg_write(address, value);
  endtask

  task automatic ucode_write_in_test_mode();
    int word = CODE_PROBE_START + CODE_PROBE_WORDS - 1;
    bit [15:0] address = REG_UCODE + 16'(4 * word);
    bit [31:0] value = code_probe_word(CODE_PROBE_WORDS - 1, 1);
    bit [31:0] ignored;
    bit [31:0] data;
    bit [1:0] response;
    bit answered;
    longint seen;

    @(after_edge);
    test_mode = 1;
    repeat (8)
      @(core_tick);
    forced_reset_seen();
    repeat (40)
      @(core_tick);
    register_access(1, address, value, 4'hf, ignored, response, answered);
    @(after_edge);
    test_mode = 0;
    repeat (40)
      @(core_tick);
    forced_reset_seen();
    wait_status(STATUS_INIT_BUSY, 0, 2000, seen);
    // refused: the row cannot be read for the merge while the locking SIB is shut
    if (!answered)
      fail("microcode write in test mode got no response");
    else if (response != 2'b10)
      fail($sformatf("microcode write in test mode answered %0d, expected SLVERR", response));
    else
      note("microcode write in test mode answered SLVERR");
    if (answered && response == 2'b00)
      model.microcode[word] = value;
    reg_read(address, data);
    if (data != model.microcode[word])
      fail($sformatf("microcode write in test mode, answered %0d: the word reads %h, expected %h", response, data,
                     model.microcode[word]));
  endtask

  // messages one at a time go to the tile after the last one issued to, so
  // eight of them run on every tile and read every microcode copy
  task automatic code_probe_on_every_tile();
    bit [7:0] tiles_seen = '0;
    enable();
    log_memory = 1;
    for (int k = 0; k < 8; k++) begin
      bit [47:0] base = private_base();
      int tag;
      send(make_message(H_CODE_PROBE, '0, 64'(base), operand(), operand()));
      wait_done(4000);
      tag = first_event_tag(EVENT_TAKEN, 1, base);
      if (tag < 0)
        fail($sformatf("probe message %0d stored nothing", k));
      else
        tiles_seen[tag[5:3]] = 1;
    end
    log_memory = 0;
    if (tiles_seen != 8'hff)
      fail($sformatf("probe messages ran on tiles %b, not on all eight", tiles_seen));
  endtask

  task automatic test_scan_guard();
    bit [33:0] shared = lock_address(2'd0, 8'd45, 24'hf00);
    longint seen;
    int first;
    watchdog_cycles = 100000;
    power_up(0);
    reg_write(REG_EXEC_LIMIT, 16000);
    load_handlers('{H_DELAY, H_LDST, H_ATOMIC});
    enable();

    // handlers running when test_mode changes are lost
    first = accepted_total;
    for (int k = 0; k < total_lanes + 16; k++)
      send(delay_message(150));
    while (accepted_total < first + total_lanes + 16)
      @(core_tick);
    repeat (100) @(core_tick);
    if (replies_seen != 0)
      note("replies seen before the test_mode change");
    @(after_edge);
    test_mode = 1;
    repeat (8) @(core_tick);
    pending = {};
    model.clear_counters();
    model.exec_limit = EXEC_LIMIT_RESET;
    release_counters();
    repeat (32) @(after_edge);
    test_mode = 0;
    repeat (40) @(core_tick);
    reg_expect(REG_CONTROL, 0, '1, "CONTROL after a test_mode change");
    reg_expect(REG_MSG_COUNT, 0, '1, "MSG_COUNT after a test_mode change");
    reg_expect(REG_ISSUE_COUNT, 0, '1, "ISSUE_COUNT after a test_mode change");
    reg_expect(REG_EXEC_LIMIT, EXEC_LIMIT_RESET, 32'hffff, "EXEC_LIMIT after a test_mode change");
    repeat (600) @(core_tick);
    model.memory = nic.copy();

    // tables kept their contents
    wait_status(STATUS_INIT_BUSY, 0, 2000, seen);
    reg_write(REG_EXEC_LIMIT, 16000);
    enable();
    mixed_traffic(80, shared);
    wait_done(20000);
    check_counters();
    check_memory();

    // microcode writes with test_mode raised during the access for 60 cycles,
    // and in test mode; then with test_mode raised for one cycle, so that code
    // reads are blocked in one cycle of the access, and the words written back
    load_code_probe();
    for (int offset = 0; offset < CODE_PROBE_WORDS - 1; offset++)
      ucode_write_across_test_mode(offset, CODE_PROBE_HOLD, 1);
    note($sformatf("microcode writes by cycle of a %0d-cycle test_mode rise:%s", CODE_PROBE_HOLD,
                   code_probe_outcomes));
    ucode_write_in_test_mode();
    code_probe_on_every_tile();
    code_probe_outcomes = "";
    for (int offset = 0; offset < CODE_PROBE_WORDS - 1; offset++)
      ucode_write_across_test_mode(offset, 1, 0);
    note($sformatf("microcode writes by cycle of a one-cycle test_mode pulse:%s", code_probe_outcomes));
    code_probe_on_every_tile();
    check_counters();
    check_memory();
  endtask

  // Microcode writes that the locking SIB's shutting meets in test mode. With
  // test_mode at 1 and the locking SIB opened by the key, a scan writes 0 into
  // the locking SIB bit while a microcode write is taken, with the update
  // edge at each offset from 6 core_clk cycles before the handshake to 12
  // after it (offset k: the update edge lies after core_clk edge k - 1 and
  // at or before edge k, counted from the handshake edge as 0). Each write
  // must be answered OKAY or SLVERR three to six ctl_clk cycles after it is
  // taken; after test mode every word reads as the answers give, and every
  // tile runs the words read back. Once, ctl_rst_n is pulsed while such a
  // write is under way, and a read of ID after it must be answered in its
  // usual time; once, the update springs the trap instead.
  localparam int LSIB_WRITE_FIRST = -6;
  localparam int LSIB_WRITE_LAST = 12;
  localparam int LSIB_WRITE_WAIT = 400;

  bit [LSIB_WRITE_LAST - LSIB_WRITE_FIRST:0] lsib_write_offsets_seen = '0;
  string lsib_write_outcomes = "";
  bit lsib_write_unanswered[CODE_PROBE_WORDS];

  // the SIB shuts at the update that opens the locking SIB, so that the scan
  // that shuts it again is 83 bits long
  task automatic lsib_open_with_key();
    if (!sib_open)
      network_write(1, 0);
    key_write = lock_key;
    network_write(0, 1);
    if (!lsib_open)
      fail("the locking SIB did not open with the key");
  endtask

  // A read of ID offered at the first ctl_clk edge after a ctl_rst_n: the
  // edge that takes it, counted from the offer, and the ctl_clk cycles from
  // there to the edge that takes its response. The ctl_rst_n has been
  // released just after a ctl_clk edge.
  int id_read_taken_edge = -1;
  int id_read_cycles = -1;

  task automatic id_read_after_ctl_reset(output int taken_edge, output int answer_cycles);
    bit [31:0] data;
    bit answered;
    bit [1:0] response;
    taken_edge = -1;
    answer_cycles = -1;
    fork
      register_access(0, REG_ID, '0, '0, data, response, answered, 1);
      // tick i lies between ctl_clk edges i and i + 1 after the offer, and the
      // valid and ready seen there are sampled at edge i + 1
      for (int i = 0; i < LSIB_WRITE_WAIT && answer_cycles < 0; i++) begin
        @(ctl_tick);
        if (taken_edge < 0 && axil_arvalid && axil_arready)
          taken_edge = i + 1;
        else if (taken_edge >= 0 && axil_rvalid && axil_rready)
          answer_cycles = i + 1 - taken_edge;
      end
    join
    if (!answered || response != 2'b00 || data != ID_VALUE)
      fail($sformatf("ID read after ctl_rst_n: answered %0b, %0d, %h", answered, response, data));
  endtask

  // Offers the write so that its handshake falls at the ctl_clk edge whose
  // offset to the coming update edge is the one asked for; where no ctl_clk
  // edge has it, tck's current low phase is lengthened by one core_clk period.
  task automatic write_at_update(int offset, int word, bit written, bit ctl_reset, bit trap = 0);
    bit [15:0] address = REG_UCODE + 16'(4 * (CODE_PROBE_START + word));
    bit [31:0] value = code_probe_word(word, written);
    realtime update_due;
    realtime handshake_time;
    int measured;
    int answer_cycles = -1;
    bit taken;
    bit answered = 0;
    bit [1:0] response = 2'b11;
    int read_taken_edge = -1;
    int read_cycles = -1;
    string outcome;

    while (axil_lock)
      @(ctl_tick);
    axil_lock = 1;
    trap_write = trap;
    fork
      network_write(0, 0);
      begin
        int edge_offset;
        wait (scan_position >= 0 && scan_position == scan_in_bits.size() - 1);
        // at the negedge that presents the last bit: update set at the next
        // negedge, taken at the rising edge after that (30 ns from here)
        update_due = $realtime + 30.0;
        // in the high phase before the update is set: the offset of the next
        // ctl_clk edge falls by two at each ctl_clk cycle, so where it has
        // the other parity, the low phase that ends at the update edge is
        // lengthened by one core_clk period
        #(11.0);
        @(ctl_tick);
        edge_offset = int'($ceil((update_due - ($realtime + 1.5 * period_ns)) / period_ns));
        if ((edge_offset - offset) % 2 != 0) begin
          tck_stretch = 1;
          update_due = update_due + period_ns;
          edge_offset++;
        end
        if (edge_offset < offset)
          fail($sformatf("write at an update: offset %0d is past at %0d", offset, edge_offset));
        while (edge_offset > offset) begin
          @(ctl_tick);
          edge_offset = int'($ceil((update_due - ($realtime + 1.5 * period_ns)) / period_ns));
        end
        axil_awaddr = address;
        axil_wdata = value;
        axil_wstrb = 4'hf;
        axil_awvalid = 1;
        axil_wvalid = 1;
        axil_bready = 1;
        taken = axil_awready && axil_wready;
        ctl_edge();
        handshake_time = $realtime - 0.1;
        axil_awvalid = 0;
        axil_wvalid = 0;
        if (ctl_reset) begin
          ctl_edge();
          ctl_rst_n = 0;
          repeat (CTL_RESET_CYCLES) ctl_edge();
          ctl_rst_n = 1;
          axil_bready = 0;
          axil_lock = 0;
          id_read_after_ctl_reset(read_taken_edge, read_cycles);
          axil_lock = 1;
        end else begin
          // counted to the ctl_clk edge that takes the response
          for (int n = 1; n <= LSIB_WRITE_WAIT && !answered; n++) begin
            ctl_edge();
            if (axil_bvalid) begin
              answered = 1;
              answer_cycles = n + 1;
              response = axil_bresp;
            end
          end
          ctl_edge();
        end
        axil_bready = 0;
      end
    join
    axil_lock = 0;
    trap_write = 0;

    measured = int'($ceil((update_edge_time - handshake_time) / period_ns));
    if (measured != offset)
      fail($sformatf("write at an update: the update edge is at offset %0d, %0d was asked for", measured, offset));
    else if (offset >= LSIB_WRITE_FIRST && offset <= LSIB_WRITE_LAST)
      lsib_write_offsets_seen[offset - LSIB_WRITE_FIRST] = 1;
    if (!taken)
      fail($sformatf("microcode write with the update at offset %0d: the port was not ready", offset));
    if (lsib_open)
      fail("the locking SIB did not shut");

    if (ctl_reset) begin
      if (read_taken_edge != id_read_taken_edge || read_cycles != id_read_cycles)
        fail($sformatf("ID read after ctl_rst_n in a microcode write at offset %0d: taken at edge %0d after the offer and answered %0d cycles later, against %0d and %0d with the port idle",
                       offset, read_taken_edge, read_cycles, id_read_taken_edge, id_read_cycles));
      lsib_write_unanswered[word] = 1;
      lsib_write_outcomes = {lsib_write_outcomes, $sformatf(" %0d: ended by ctl_rst_n, ID read taken at edge %0d and answered in %0d;",
                                                            offset, read_taken_edge, read_cycles)};
      return;
    end

    if (!answered)
      outcome = "not answered";
    else if (response == 2'b00)
      outcome = $sformatf("OKAY in %0d", answer_cycles);
    else
      outcome = $sformatf("response %0d in %0d", response, answer_cycles);
    if (answered && response == 2'b10)
      outcome = $sformatf("SLVERR in %0d", answer_cycles);
    lsib_write_outcomes = {lsib_write_outcomes, $sformatf(" %0d: %s;", offset, outcome)};
    if (!answered)
      fail($sformatf("microcode write with the update at offset %0d not answered in %0d ctl_clk cycles", offset,
                     LSIB_WRITE_WAIT));
    else if (response != 2'b00 && response != 2'b10)
      fail($sformatf("microcode write with the update at offset %0d answered %0d", offset, response));
    else if ((response == 2'b00 && answer_cycles != 5 && answer_cycles != 6) || (response == 2'b10 && answer_cycles != 3))
      fail($sformatf("microcode write with the update at offset %0d answered %0d ctl_clk cycles after it was taken",
                     offset, answer_cycles));
    if (answered && response == 2'b00)
      model.microcode[CODE_PROBE_START + word] = value;
  endtask

  // test_mode falls with the locking SIB shut, so the forced reset follows;
  // then each word reads as its answer gave and every tile runs the words
  task automatic lsib_write_round_end();
    longint seen;
    @(after_edge);
    test_mode = 0;
    repeat (8)
      @(core_tick);
    forced_reset_seen();
    repeat (40)
      @(core_tick);
    wait_status(STATUS_INIT_BUSY, 0, 2000, seen);
    for (int k = 0; k < CODE_PROBE_WORDS; k++) begin
      bit [15:0] address = REG_UCODE + 16'(4 * (CODE_PROBE_START + k));
      bit [31:0] data;
      reg_read(address, data);
      if (lsib_write_unanswered[k] && (data == code_probe_word(k, 0) || data == code_probe_word(k, 1)))
        model.microcode[CODE_PROBE_START + k] = data;
      else if (data != model.microcode[CODE_PROBE_START + k])
        fail($sformatf("microcode word %0d reads %h after test mode, expected %h", CODE_PROBE_START + k, data,
                       model.microcode[CODE_PROBE_START + k]));
      lsib_write_unanswered[k] = 0;
    end
    code_probe_on_every_tile();
  endtask

  task automatic lsib_write_round_start();
    lsib_open_with_key();
    @(after_edge);
    test_mode = 1;
    repeat (300)
      @(core_tick);
  endtask

  task automatic test_lsib_write();
    int offset = LSIB_WRITE_FIRST;
    watchdog_cycles = 400000;
    power_up(0);
    load_code_probe();
    ctl_reset_pulse(CTL_RESET_CYCLES);
    id_read_after_ctl_reset(id_read_taken_edge, id_read_cycles);
    note($sformatf("ID read after ctl_rst_n with the port idle: taken at edge %0d after the offer, answered %0d cycles later",
                   id_read_taken_edge, id_read_cycles));
    if (id_read_cycles != 3)
      fail($sformatf("ID read after ctl_rst_n with the port idle answered %0d cycles after it was taken", id_read_cycles));

    // the first round writes 1 << k into word k, the second writes the first
    // words back to 0
    lsib_write_round_start();
    for (int k = 0; k < CODE_PROBE_WORDS; k++) begin
      if (!lsib_open)
        lsib_open_with_key();
      write_at_update(offset, k, 1, 0);
      offset++;
    end
    note($sformatf("microcode writes by offset of the update that shuts the locking SIB:%s", lsib_write_outcomes));
    lsib_write_round_end();

    lsib_write_outcomes = "";
    lsib_write_round_start();
    for (int k = 0; offset <= LSIB_WRITE_LAST; k++) begin
      if (!lsib_open)
        lsib_open_with_key();
      write_at_update(offset, k, 0, 0);
      offset++;
    end
    lsib_open_with_key();
    write_at_update(2, CODE_PROBE_WORDS - 1, 0, 1);
    // the trap bit shuts the locking SIB at the update as well, and keeps it
    // shut to the end of the run
    lsib_open_with_key();
    write_at_update(3, CODE_PROBE_WORDS - 2, 0, 0, 1);
    if (!trap_sprung)
      fail("the trap did not spring");
    note($sformatf("microcode writes by offset of the update that shuts the locking SIB:%s", lsib_write_outcomes));
    lsib_write_round_end();

    for (int k = LSIB_WRITE_FIRST; k <= LSIB_WRITE_LAST; k++)
      if (!lsib_write_offsets_seen[k - LSIB_WRITE_FIRST])
        fail($sformatf("no microcode write with the update at offset %0d", k));
    check_counters();
    check_memory();
  endtask

  bit started = 0;

  task automatic finish_run();
    repeat (10) @(core_tick);
    note($sformatf("%0d messages taken, %0d replies checked, %0d memory requests answered", accepted_total,
                   replies_seen, requests_taken));
    if (scan_replies > 0 || scan_requests > 0)
      note($sformatf("%0d replies and %0d memory requests taken unchecked in scan shift", scan_replies,
                     scan_requests));
    report_repeats();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  initial begin
    build_library();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "throughput";
    if (!(test_name inside {"throughput", "virus", "locks", "memory", "tables", "reset_core", "reset_other", "bist",
                            "lsib", "lsib_write", "scan_guard"})) begin
      fail($sformatf("no test named %s", test_name));
      $finish;
    end
    started = 1;
  end

  // one process a test keeps each one's code apart
  initial begin
    wait (started);
    if (test_name == "throughput") begin
      test_throughput();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "virus") begin
      test_virus();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "locks") begin
      test_locks();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "memory") begin
      test_memory();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "tables") begin
      test_tables();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_other") begin
      test_reset_other();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lsib") begin
      test_lsib();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lsib_write") begin
      test_lsib_write();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "scan_guard") begin
      test_scan_guard();
      finish_run();
    end
  end

endmodule
