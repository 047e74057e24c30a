module ingress
  import amdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         accept_enable,

  input  logic [255:0] msg_in_tdata,
  input  logic         msg_in_tvalid,
  output logic         msg_in_tready,
  input  logic         msg_in_tlast,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [7:0]   out_handler,
  output lock_key_t    out_key,
  input  logic         out_ready,
  input  logic         slot_freed,

  output logic         empty,
  output logic         taken_pulse,
  output logic         drop_pulse
);

  logic         main_valid;
  logic [255:0] main_data;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [6:0]   reserved;

  logic taken;
  logic store;
  logic main_leaving;
  logic main_load;
  logic skid_valid_worst;
  logic room_next;

  assign taken = msg_in_tvalid && msg_in_tready;
  assign store = taken && msg_in_tlast;
  assign main_leaving = main_valid && out_ready;
  assign main_load = !main_valid || main_leaving;

  // input and skid registers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (main_leaving) begin
        main_valid <= 1'b1;
        skid_valid <= 1'b0;
      end
    end else if (main_load) begin
      main_valid <= store;
    end else if (store) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_valid) begin
        main_data <= skid_data;
      end else begin
        main_data <= msg_in_tdata;
      end
    end
    if (!skid_valid && !main_load) begin
      skid_data <= msg_in_tdata;
    end
  end

  // slots in use or promised to held beats
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reserved <= '0;
    end else if (store && !slot_freed) begin
      reserved <= reserved + 7'd1;
    end else if (!store && slot_freed) begin
      reserved <= reserved - 7'd1;
    end
  end

  // tready assumes a beat in every cycle it is offered, so that the pins feed
  // no arithmetic. an offer that is not used costs one cycle of tready.
  assign skid_valid_worst = skid_valid ? !main_leaving : (msg_in_tready && !main_load);

  always_comb begin
    if (msg_in_tready && !slot_freed) begin
      room_next = reserved <= 7'd62;
    end else if (!msg_in_tready && slot_freed) begin
      room_next = 1'b1;
    end else begin
      room_next = reserved <= 7'd63;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      msg_in_tready <= 1'b0;
    end else begin
      msg_in_tready <= accept_enable && !skid_valid_worst && room_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_pulse <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      taken_pulse <= taken;
      drop_pulse <= taken && !msg_in_tlast;
    end
  end

  assign out_valid = main_valid;
  assign out_data = main_data;
  assign out_handler = main_data[MSG_HANDLER_LSB +: 8];
  assign out_key = lock_hash(main_data[MSG_LOCK_ADDR_LSB +: 34]);
  assign empty = !main_valid && !skid_valid;

endmodule
