module sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd,
  input  logic         read_block,
  input  logic         data_block,
  input  logic         bist_run,
  input  logic         bist_continuous,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [7:0]   bist_fail_address
);

  logic         bist_owner;
  logic         bist_ce;
  logic         bist_we;
  logic [5:0]   bist_address;
  logic         bist_value;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_address;
  logic [255:0] macro_wd;
  logic [255:0] macro_rd;

  bist_engine #(
    .ADDRESS_WIDTH(6),
    .DATA_WIDTH(256)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .run(bist_run),
    .continuous(bist_continuous),
    .memory_ce(bist_ce),
    .memory_we(bist_we),
    .memory_address(bist_address),
    .memory_value(bist_value),
    .memory_rd(macro_rd),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .fail_address(bist_fail_address)
  );

  // bist multiplexer
  assign bist_owner = bist_run || bist_busy;
  assign macro_ce = bist_owner ? bist_ce : ce && (we || !read_block);
  assign macro_we = bist_owner ? bist_we : we;
  assign macro_address = bist_owner ? bist_address : addr;
  assign macro_wd = bist_owner ? {256{bist_value}} : wd;

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_address),
    .wd_in(macro_wd),
    .rd_out(macro_rd)
  );

  // read block: no read is made while read_block is 1, and rd is 0 while
  // data_block is 1
  assign rd = data_block ? '0 : macro_rd;

endmodule
