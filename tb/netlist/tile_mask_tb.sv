`timescale 1ns / 1ps

module tile_mask_tb;

  logic         clk = 0;
  logic         rst_n = 0;
  logic [15:0]  exec_limit = 16'd16000;
  logic         issue_valid = 0;
  logic [2:0]   issue_lane = '0;
  logic [8:0]   issue_start = '0;
  logic [9:0]   issue_length = '0;
  logic [255:0] issue_payload = '0;
  logic         fetch_req_valid;
  logic [2:0]   fetch_req_lane;
  logic [5:0]   fetch_req_row;
  logic         fetch_rsp_valid = 0;
  logic [2:0]   fetch_rsp_lane = '0;
  logic [5:0]   fetch_rsp_row = '0;
  logic [255:0] fetch_rsp_data = '0;
  logic         mem_req_valid;
  logic         mem_req_ready = 1;
  logic         mem_req_write;
  logic [2:0]   mem_req_lane;
  logic [47:0]  mem_req_addr;
  logic [63:0]  mem_req_wdata;
  logic         mem_rsp_valid = 0;
  logic [2:0]   mem_rsp_lane = '0;
  logic [127:0] mem_rsp_data = '0;
  logic         reply_valid;
  logic         reply_ready = 1;
  logic [255:0] reply_data;
  logic [3:0]   done;
  logic [3:0]   done_error;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic         code_mask = 0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  // the port list follows the netlist under test, which may come from before
  // or after the change of the handshakes from ready to taken
  dispatch_tile dut (
`include "tile_ports.svh"
  );

  // the clock runs at the shift period throughout, which a zero-delay
  // netlist simulation does not mind
  always #5 clk = !clk;

  logic [31:0] code [0:511];
  logic [8:0]  handler_start [0:3];
  logic [9:0]  handler_length [0:3];
  integer      unload_cycles;
  integer      masked;
  integer      ports_dump;
  integer      unload_dump;
  integer      cycle = 0;
  integer      fetches = 0;
  integer      replies = 0;
  bit          dumping = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic [8:0] fetch_pipe [0:2];
  logic [2:0] fetch_valid_pipe;

  function automatic logic [255:0] row_of(input logic [5:0] row);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32*word +: 32] = code[{row, 3'(word)}];
    return data;
  endfunction

  // an issue brings its first row with it, as the top sends them, and later
  // rows answer a fetch three cycles after it
  integer issued = 0;
  integer to_issue = 0;

  always @(negedge clk) begin
    issue_valid <= 0;
    fetch_rsp_valid <= 0;
    if (fetch_valid_pipe[2]) begin
      fetch_rsp_valid <= 1;
      fetch_rsp_lane <= fetch_pipe[2][8:6];
      fetch_rsp_row <= fetch_pipe[2][5:0];
      fetch_rsp_data <= row_of(fetch_pipe[2][5:0]);
    end else if (issued < to_issue) begin
      issue_valid <= 1;
      issue_lane <= 3'(issued);
      issue_start <= handler_start[issued];
      issue_length <= handler_length[issued];
      issue_payload <= {64'h0, 64'h0, 64'd100000, 64'h0};
      fetch_rsp_valid <= 1;
      fetch_rsp_lane <= 3'(issued);
      fetch_rsp_row <= handler_start[issued][8:3];
      fetch_rsp_data <= row_of(handler_start[issued][8:3]);
      issued <= issued + 1;
    end
    fetch_valid_pipe <= {fetch_valid_pipe[1:0], fetch_req_valid === 1'b1};
    fetch_pipe[2] <= fetch_pipe[1];
    fetch_pipe[1] <= fetch_pipe[0];
    fetch_pipe[0] <= {fetch_req_lane, fetch_req_row};
    if (fetch_req_valid === 1'b1)
      fetches <= fetches + 1;
    if (reply_valid === 1'b1)
      replies <= replies + 1;
  end

  // output ports in every cycle of test mode
  always @(negedge clk)
    if (dumping)
      $fwrite(ports_dump, "%0d %h %h %h %h %h %h %h\n", cycle, fetch_req_valid, fetch_req_row, mem_req_valid,
              mem_req_addr, mem_req_wdata, reply_valid, reply_data);

  initial begin
    fetch_valid_pipe = '0;
    $readmemh("code.mem", code);
    $readmemh("handlers.mem", handler_start);
    $readmemh("lengths.mem", handler_length);
    if (!$value$plusargs("unload=%d", unload_cycles))
      unload_cycles = 0;
    if (!$value$plusargs("masked=%d", masked))
      masked = 0;
    ports_dump = $fopen("ports.txt", "w");
    unload_dump = $fopen("unload.txt", "w");

    // reset and traffic
    repeat (8) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);
    to_issue = 4;
    repeat (400) @(negedge clk);
    $display("traffic: %0d row fetches, %0d replies, done %b", fetches, replies, done);

    // test mode with the lanes in their loops; with the mask on, two capture
    // clocks go first while rows keep arriving, so that code reaching a
    // code-holding flip-flop would have the chance to move on
    test_mode = 1;
    dumping = 1;
    if (masked) begin
      code_mask = 1;
      repeat (2) @(negedge clk);
    end
    scan_en = 1;
    for (int shift = 0; shift < unload_cycles; shift++) begin
      #4;
      $fwrite(unload_dump, "%b\n", scan_out);
      @(negedge clk);
    end
    $fclose(unload_dump);
    $fclose(ports_dump);
    $display("MASK RUN DONE");
    $finish;
  end

endmodule
