module msg_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic         write_ready,
  output logic [5:0]   write_slot,

  input  logic         read_valid,
  input  logic [5:0]   read_slot,
  output logic [255:0] read_data,

  input  logic         free_valid,
  input  logic [5:0]   free_slot,
  output logic         empty,

  input  logic         bist_run,
  input  logic         bist_continuous,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [7:0]   bist_fail_address
);

  logic [63:0] used;
  logic [63:0] next_free;
  logic [63:0] used_next;
  logic [63:0] free_onehot;
  logic [63:0] first_zero;
  logic        write;

  function automatic logic [63:0] prefix_or(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int step = 1; step < 64; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // reads go first and a write that meets one waits in the ingress
  assign write_ready = !read_valid;
  assign write = write_valid && write_ready;

  always_comb begin
    write_slot = '0;
    for (int i = 0; i < 64; i++) begin
      if (next_free[i]) begin
        write_slot = write_slot | 6'(i);
      end
    end
  end

  // free list
  always_comb begin
    free_onehot = '0;
    free_onehot[free_slot] = free_valid;
  end

  assign used_next = (used | (write ? next_free : 64'd0)) & ~free_onehot;

  assign first_zero = ~used_next & ~(prefix_or(~used_next) << 1);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      used <= '0;
      next_free <= 64'd1;
    end else begin
      used <= used_next;
      next_free <= first_zero;
    end
  end

  assign empty = !(|used);

  sram_64x256 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .ce(read_valid || write),
    .we(!read_valid),
    .addr(read_valid ? read_slot : write_slot),
    .wd(write_data),
    .rd(read_data),
    .read_block(1'b0),
    .data_block(1'b0),
    .bist_run(bist_run),
    .bist_continuous(bist_continuous),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_address(bist_fail_address)
  );

endmodule
