module lock_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear_valid,
  input  logic [7:0]  clear_index,

  input  logic        read_valid,
  input  logic [7:0]  read_index,
  input  logic [23:0] read_tag,
  output logic [63:0] entry,
  output logic [1:0]  tag_match,

  input  logic        update_load,
  input  logic        update_grant,
  input  logic [63:0] update_entry,

  input  logic        bist_run,
  input  logic        bist_continuous,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_address
);

  logic [7:0]  index_q;
  logic [23:0] tag_q;
  logic        update_valid;
  logic [7:0]  update_index;
  logic [63:0] update_data;
  logic        write_pending;
  logic        write_now;
  logic [63:0] read_data;
  logic        forward;
  logic [1:0]  update_match;
  logic [1:0]  read_match;

  // compare operands for the next cycle
  always_ff @(posedge clk) begin
    if (read_valid) begin
      index_q <= read_index;
      tag_q <= read_tag;
    end
  end

  // in-flight update: the last grant to this bank, whole entry
  always_ff @(posedge clk) begin
    if (!rst_n || clear_valid) begin
      update_valid <= 1'b0;
      write_pending <= 1'b0;
    end else if (update_load) begin
      update_valid <= update_grant;
      write_pending <= update_grant;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_load) begin
      update_index <= index_q;
      update_data <= update_entry;
    end
  end

  // reads first; a grant write that meets a read goes in the next cycle
  assign write_now = write_pending && !read_valid;

  sram_256x64 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .ce(read_valid || write_now || clear_valid),
    .we(!read_valid),
    .addr(clear_valid ? clear_index : (read_valid ? read_index : update_index)),
    .wd(clear_valid ? 64'd0 : update_data),
    .rd(read_data),
    .read_block(1'b0),
    .bist_run(bist_run),
    .bist_continuous(bist_continuous),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_address(bist_fail_address)
  );

  // compare and forward
  assign forward = update_valid && (update_index == index_q);
  assign update_match[0] = update_data[23:0] == tag_q;
  assign update_match[1] = update_data[55:32] == tag_q;
  assign read_match[0] = read_data[23:0] == tag_q;
  assign read_match[1] = read_data[55:32] == tag_q;
  assign entry = forward ? update_data : read_data;
  assign tag_match = forward ? update_match : read_match;

endmodule
