module lock_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear_valid,
  input  logic [7:0]  clear_index,

  input  logic        read_valid,
  input  logic [7:0]  read_index,

  input  logic [7:0]  compare_index,
  input  logic [23:0] compare_tag,
  output logic [13:0] owners,
  output logic [1:0]  tag_match,

  input  logic        update_load,
  input  logic        update_grant,
  input  logic        update_way,
  input  logic [31:0] update_way_data,

  input  logic        bist_run,
  input  logic        bist_continuous,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_address
);

  logic        update_valid;
  logic [7:0]  update_index;
  logic [63:0] update_old;
  logic        update_side;
  logic [31:0] update_new;
  logic [63:0] update_data;
  logic        write_pending;
  logic        write_now;
  logic [63:0] read_data;
  logic        forward;
  logic [1:0]  update_match;
  logic [1:0]  read_match;
  logic [63:0] entry;

  // in-flight update, the last grant to this bank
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

  // the granted way is merged after the register, to keep the way choice off
  // the wide entry multiplexer in the compare cycle
  always_ff @(posedge clk) begin
    if (update_load) begin
      update_index <= compare_index;
      update_old <= entry;
      update_side <= update_way;
      update_new <= update_way_data;
    end
  end

  assign update_data = update_side ? {update_new, update_old[31:0]} : {update_old[63:32], update_new};

  // a grant write that meets a read goes one cycle later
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
  assign forward = update_valid && (update_index == compare_index);
  assign update_match[0] = update_data[23:0] == compare_tag;
  assign update_match[1] = update_data[55:32] == compare_tag;
  assign read_match[0] = read_data[23:0] == compare_tag;
  assign read_match[1] = read_data[55:32] == compare_tag;
  assign entry = forward ? update_data : read_data;
  assign tag_match = forward ? update_match : read_match;
  assign owners = {entry[63:57], entry[31:25]};

endmodule
