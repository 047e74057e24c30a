module egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chain_valid,
  output logic         chain_ready,
  input  logic [255:0] chain_data,
  input  logic         chain_empty,

  output logic [255:0] reply_out_tdata,
  output logic         reply_out_tvalid,
  input  logic         reply_out_tready,
  output logic         reply_out_tlast,

  output logic         reply_empty,
  output logic         count_reply,

  input  logic         bist_run,
  input  logic         bist_continuous,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [7:0]   bist_fail_address
);

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   count;
  logic         read_pending;
  logic         prefer_read;
  logic         count_reply_q;

  logic         engine_owns;
  logic         want_read;
  logic         do_write;
  logic         do_read;
  logic         out_ready;
  logic         out_valid;
  logic [255:0] sram_rd;
  logic [6:0]   count_next;
  logic         prefer_read_next;
  logic         read_turn;
  logic         chain_ready_q;

  assign engine_owns = bist_run || bist_busy;

  // The chain ready is registered, so a beat offered under it is always
  // written in that cycle. It promises room one cycle ahead and is dropped
  // for a cycle when a waiting read has the turn.
  assign chain_ready = chain_ready_q;
  assign do_write = chain_valid && chain_ready_q;

  // Reads are issued only when the output register is sure to have room
  // for the row in the next cycle, since the macro output is not held.
  assign want_read = (count != 7'd0) && out_ready && !(out_valid && read_pending) && !engine_owns;
  assign do_read = want_read && !do_write;

  // one port, reads and writes take turns when both wait
  assign count_next = count + 7'(do_write) - 7'(do_read);
  assign prefer_read_next = do_write || (prefer_read && !do_read);
  assign read_turn = prefer_read_next && (count_next != 7'd0) && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      read_pending <= 1'b0;
      prefer_read <= 1'b0;
      chain_ready_q <= 1'b0;
    end else begin
      if (do_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (do_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count <= count_next;
      read_pending <= do_read;
      prefer_read <= prefer_read_next;
      chain_ready_q <= (count_next != 7'd64) && !engine_owns && !read_turn;
    end
  end

  sram_64x256 u_sram (
    .clk               (clk),
    .rst_n             (rst_n),
    .ce                (do_write || do_read),
    .we                (do_write),
    .addr              (do_write ? write_pointer : read_pointer),
    .wd                (chain_data),
    .rd                (sram_rd),
    .read_block        (1'b0),
    .data_block        (1'b0),
    .bist_run          (bist_run),
    .bist_continuous   (bist_continuous),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_address (bist_fail_address)
  );

  // output register with its spare entry for tready
  skid_buffer #(
    .WIDTH (256)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (read_pending),
    .in_ready  (out_ready),
    .in_data   (sram_rd),
    .out_valid (out_valid),
    .out_ready (reply_out_tready),
    .out_data  (reply_out_tdata)
  );

  assign reply_out_tvalid = out_valid;
  assign reply_out_tlast = out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_reply_q <= 1'b0;
    end else begin
      count_reply_q <= out_valid && reply_out_tready;
    end
  end

  assign count_reply = count_reply_q;
  assign reply_empty = chain_empty && (count == 7'd0) && !read_pending && !out_valid;

endmodule
