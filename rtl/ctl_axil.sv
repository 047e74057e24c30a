module ctl_axil (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        test_reset,
  input  logic        core_in_reset,
  input  logic [15:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [15:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        op_request,
  output logic        op_write,
  output logic [15:0] op_address,
  output logic [31:0] op_wdata,
  input  logic        op_acknowledge,
  input  logic [31:0] op_rdata,
  input  logic        op_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  state_t      state;
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:0] read_address;
  logic        awready_register;
  logic        wready_register;
  logic        arready_register;

  logic        write_address_taken;
  logic        write_data_taken;
  logic        read_address_taken;
  logic        write_release;
  logic        read_release;
  logic        access_done;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic        port_reset_n;

  // The readies come straight from registers, because a path from a reset
  // pin to these outputs has no room within the port budgets. They fall at
  // the first edge that samples a reset low. A transfer taken at that edge
  // under ctl_rst_n ends without a response, and one taken under core_rst_n
  // waits and is carried out after the core reset, as any waiting access is,
  // unless it is a write refused for its strobe, which is answered SLVERR at
  // once.
  assign axil_awready = awready_register;
  assign axil_wready = wready_register;
  assign axil_arready = arready_register;

  assign write_address_taken = axil_awvalid && axil_awready;
  assign write_data_taken = axil_wvalid && axil_wready;
  assign read_address_taken = axil_arvalid && axil_arready;

  // An acknowledge seen while the core is in reset belongs to an access that
  // the reset undoes, so the request stays raised and the core carries the
  // access out again after the reset.
  assign access_done = state == STATE_ACCESS && op_acknowledge && !core_in_reset;
  assign write_release = (state == STATE_IDLE && write_address_held && write_data_held && write_strobe != 4'hf)
      || (access_done && op_write);
  assign read_release = access_done && !op_write;

  assign write_address_held_next = (write_address_held && !write_release) || write_address_taken;
  assign write_data_held_next = (write_data_held && !write_release) || write_data_taken;
  assign read_address_held_next = (read_address_held && !read_release) || read_address_taken;

  // A test_mode change clears the port as ctl_rst_n does, because a scan
  // shift leaves its state registers holding chain data.
  assign port_reset_n = ctl_rst_n && !test_reset;

  // channel registers
  always_ff @(posedge ctl_clk) begin
    if (!port_reset_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      awready_register <= 1'b0;
      wready_register <= 1'b0;
      arready_register <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      awready_register <= !write_address_held_next && !core_in_reset;
      wready_register <= !write_data_held_next && !core_in_reset;
      arready_register <= !read_address_held_next && !core_in_reset;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (write_address_taken) begin
      write_address <= axil_awaddr;
    end
    if (write_data_taken) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
    if (read_address_taken) begin
      read_address <= axil_araddr;
    end
  end

  // one access at a time, a waiting write ahead of a waiting read
  always_ff @(posedge ctl_clk) begin
    if (!port_reset_n) begin
      state <= STATE_IDLE;
      op_request <= 1'b0;
      op_write <= 1'b0;
      op_address <= 16'd0;
      op_wdata <= 32'd0;
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
      axil_rvalid <= 1'b0;
      axil_rresp <= RESP_OKAY;
      axil_rdata <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (write_address_held && write_data_held) begin
            if (write_strobe != 4'hf) begin
              axil_bvalid <= 1'b1;
              axil_bresp <= RESP_SLVERR;
              state <= STATE_WRITE_RESPONSE;
            end else if (!op_acknowledge) begin
              op_request <= 1'b1;
              op_write <= 1'b1;
              op_address <= write_address;
              op_wdata <= write_data;
              state <= STATE_ACCESS;
            end
          end else if (read_address_held && !op_acknowledge) begin
            op_request <= 1'b1;
            op_write <= 1'b0;
            op_address <= read_address;
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (access_done) begin
            op_request <= 1'b0;
            if (op_write) begin
              axil_bvalid <= 1'b1;
              axil_bresp <= op_error ? RESP_SLVERR : RESP_OKAY;
              state <= STATE_WRITE_RESPONSE;
            end else begin
              axil_rvalid <= 1'b1;
              axil_rresp <= op_error ? RESP_SLVERR : RESP_OKAY;
              axil_rdata <= op_error ? 32'd0 : op_rdata;
              state <= STATE_READ_RESPONSE;
            end
          end
        end
        STATE_WRITE_RESPONSE: begin
          if (axil_bready) begin
            axil_bvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (axil_rready) begin
            axil_rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
