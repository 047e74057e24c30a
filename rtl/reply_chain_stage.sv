module reply_chain_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         up_valid,
  output logic         up_ready,
  input  logic         up_higher,
  input  logic [255:0] up_data,

  input  logic         north_valid,
  output logic         north_ready,
  input  logic [255:0] north_data,

  input  logic         south_valid,
  output logic         south_ready,
  input  logic [255:0] south_data,

  output logic         down_valid,
  input  logic         down_ready,
  output logic         down_higher,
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
  logic         up_keeps_turn;
  logic         up_first;
  logic         north_first;
  logic         south_first;
  logic [2:0]   request;
  logic [2:0]   grant;
  logic [1:0]   grant_index;
  logic         stage_ready;
  logic         stage_valid;
  logic         stage_higher;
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

  // round robin by tile
  // each beat carries a flag set when its tile number is above that of the
  // beat before it on the chain, and an upstream beat with the flag keeps the
  // turn, so the tiles behind the stage are served in number order, one beat
  // each a round, with no compare of tile numbers on the grant path
  assign request = {hold_valid, up_valid} & {3{stage_ready}};
  assign up_keeps_turn = (last_grant == 2'd0) && up_higher;

  // input that leads the rotation
  assign up_first = !last_grant[0] && (last_grant[1] || up_higher);
  assign north_first = (last_grant == 2'd0) && !up_higher;
  assign south_first = last_grant[0];

  assign grant[0] = request[0] && (up_first || (north_first && !request[1] && !request[2]) || (south_first && !request[2]));
  assign grant[1] = request[1] && (north_first || (south_first && !request[2] && !request[0]) || (up_first && !request[0]));
  assign grant[2] = request[2] && (south_first || (up_first && !request[0] && !request[1]) || (north_first && !request[1]));
  assign grant_index = {grant[2], grant[1]};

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
      2'd1: begin
        stage_higher = last_grant == 2'd0;
        stage_data = hold_data[0];
      end
      2'd2: begin
        stage_higher = last_grant != 2'd2;
        stage_data = hold_data[1];
      end
      default: begin
        stage_higher = up_keeps_turn;
        stage_data = up_data;
      end
    endcase
  end

  skid_buffer #(
    .WIDTH (1 + 256)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid),
    .in_ready  (stage_ready),
    .in_data   ({stage_higher, stage_data}),
    .out_valid (down_valid),
    .out_ready (down_ready),
    .out_data  ({down_higher, down_data})
  );

  assign empty = (hold_valid == '0) && !down_valid;

endmodule
