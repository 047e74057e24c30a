module reply_chain_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         up_valid,
  output logic         up_ready,
  input  logic [255:0] up_data,

  input  logic         north_valid,
  output logic         north_ready,
  input  logic [255:0] north_data,

  input  logic         south_valid,
  output logic         south_ready,
  input  logic [255:0] south_data,

  output logic         down_valid,
  input  logic         down_ready,
  output logic [255:0] down_data,

  output logic         empty
);

  logic [255:0] pin_data [2];
  logic [1:0]   pin_valid;

  // One holding register a tile. Ready is raised only when no earlier
  // ready is still in flight, so at most one beat is ever waiting here.
  logic [255:0] hold_data [2];
  logic [1:0]   hold_valid;
  logic [1:0]   hold_next;
  logic [1:0]   ready_q;
  logic [1:0]   ready_prev;

  logic [1:0]   last_grant;
  logic [2:0]   request;
  logic [2:0]   grant;
  logic [1:0]   grant_index;
  logic         stage_ready;
  logic         stage_valid;
  logic [255:0] stage_data;

  assign pin_valid = {south_valid, north_valid};
  assign pin_data[0] = north_data;
  assign pin_data[1] = south_data;

  // tile holding registers
  assign hold_next = (hold_valid & ~grant[2:1]) | pin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      ready_q <= '0;
      ready_prev <= '0;
    end else begin
      hold_valid <= hold_next;
      ready_q <= ~hold_next & ~ready_q & ~ready_prev;
      ready_prev <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (pin_valid[t]) begin
        hold_data[t] <= pin_data[t];
      end
    end
  end

  assign north_ready = ready_q[0];
  assign south_ready = ready_q[1];

  // round robin over upstream, north and south
  assign request = {hold_valid, up_valid} & {3{stage_ready}};

  always_comb begin
    grant = '0;
    grant_index = '0;
    for (int offset = 3; offset >= 1; offset--) begin
      if (request[(32'(last_grant) + offset) % 3]) begin
        grant_index = 2'((32'(last_grant) + offset) % 3);
      end
    end
    if (request != '0) begin
      grant[grant_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (request != '0) begin
      last_grant <= grant_index;
    end
  end

  assign up_ready = grant[0];
  assign stage_valid = request != '0;

  always_comb begin
    case (grant_index)
      2'd1: stage_data = hold_data[0];
      2'd2: stage_data = hold_data[1];
      default: stage_data = up_data;
    endcase
  end

  skid_buffer #(
    .WIDTH (256)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid),
    .in_ready  (stage_ready),
    .in_data   (stage_data),
    .out_valid (down_valid),
    .out_ready (down_ready),
    .out_data  (down_data)
  );

  assign empty = (hold_valid == '0) && !down_valid;

endmodule
