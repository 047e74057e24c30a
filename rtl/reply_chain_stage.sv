module reply_chain_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         up_valid,
  output logic         up_ready,
  input  logic         up_higher,
  input  logic [255:0] up_data,

  input  logic         north_valid,
  output logic         north_taken,
  input  logic [255:0] north_data,

  input  logic         south_valid,
  output logic         south_taken,
  input  logic [255:0] south_data,

  output logic         down_valid,
  input  logic         down_ready,
  output logic         down_higher,
  output logic [255:0] down_data,

  output logic         empty
);

  logic [1:0]   taken_q;
  logic [1:0]   taken_prev;
  logic [1:0]   taken_late;
  logic [1:0]   valid_q;
  logic [1:0]   tile_request;

  logic [1:0]   last_grant;
  logic         up_keeps_turn;
  logic         up_first;
  logic         north_first;
  logic         south_first;
  logic [2:0]   request;
  logic [2:0]   choice;
  logic [2:0]   grant;
  logic [1:0]   choice_index;
  logic         stage_ready;
  logic         stage_higher;
  logic [255:0] stage_data;
  logic         capture;
  logic [7:0]   group_clk;

  // tile beats
  // A tile's valid leaves it late in the cycle, and the ready that its
  // request steers ripples through every stage upstream, so the stage
  // requests from a registered copy of the valid. A tile holds its beat at
  // the pins until its registered taken lands, two cycles after the capture,
  // and the copy shows the captured beat one cycle longer, so the copy is
  // ignored in the three cycles after a capture. The beat itself is taken
  // from the pins, where it stands unchanged while the copy reads 1.
  assign tile_request = valid_q & ~taken_q & ~taken_prev & ~taken_late;

  assign north_taken = taken_q[0];
  assign south_taken = taken_q[1];

  // round robin by tile
  // each beat carries a flag set when its tile number is above that of the
  // beat before it on the chain, and an upstream beat with the flag keeps the
  // turn, so the tiles behind the stage are served in number order, one beat
  // each a round, with no compare of tile numbers on the grant path
  assign request = {tile_request, up_valid};
  assign up_keeps_turn = (last_grant == 2'd0) && up_higher;

  // input that leads the rotation
  assign up_first = !last_grant[0] && (last_grant[1] || up_higher);
  assign north_first = (last_grant == 2'd0) && !up_higher;
  assign south_first = last_grant[0];

  assign choice[0] = request[0] && (up_first || (north_first && !request[1] && !request[2]) || (south_first && !request[2]));
  assign choice[1] = request[1] && (north_first || (south_first && !request[2] && !request[0]) || (up_first && !request[0]));
  assign choice[2] = request[2] && (south_first || (up_first && !request[0] && !request[1]) || (north_first && !request[1]));
  assign choice_index = {choice[2], choice[1]};

  // The ready ripples from the reply queue through every stage in one
  // cycle, so it enters the choice only at the last gate.
  assign stage_ready = !down_valid || down_ready;
  assign grant = choice & {3{stage_ready}};
  assign up_ready = grant[0];

  always_comb begin
    case (choice_index)
      2'd1: begin
        stage_higher = last_grant == 2'd0;
        stage_data = north_data;
      end
      2'd2: begin
        stage_higher = last_grant != 2'd2;
        stage_data = south_data;
      end
      default: begin
        stage_higher = up_keeps_turn;
        stage_data = up_data;
      end
    endcase
  end

  // stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
      down_valid <= 1'b0;
      taken_q <= '0;
      taken_prev <= '0;
      taken_late <= '0;
      valid_q <= '0;
    end else begin
      if (grant != '0) begin
        last_grant <= choice_index;
      end
      if (stage_ready) begin
        down_valid <= request != '0;
      end
      taken_q <= grant[2:1];
      taken_prev <= taken_q;
      taken_late <= taken_prev;
      valid_q <= {south_valid, north_valid};
    end
  end

  // beat register
  // The ready ripples through every column before it reaches these enables,
  // and a gate ahead of a wide branch is clocked well before its registers.
  // Each gate here drives 32 bits only, so that it is clocked close to them.
  // Reset opens the gates, so that down_higher, which steers the next
  // stage's rotation, leaves reset known.
  assign capture = grant != '0 || !rst_n;

  for (genvar group = 0; group < 8; group++) begin : g_group
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (1'b0),
      .gated_clk   (group_clk[group])
    );

    always_ff @(posedge group_clk[group]) begin
      down_data[32*group +: 32] <= stage_data[32*group +: 32];
    end
  end

  always_ff @(posedge group_clk[0]) begin
    if (!rst_n) begin
      down_higher <= 1'b0;
    end else begin
      down_higher <= stage_higher;
    end
  end

  // A beat that is being captured counts, because the reply queue's ready
  // is registered and a BIST start must find the whole path empty. A beat
  // can be captured only in a cycle in which the registered copy of its
  // valid requests it, so a beat that the copy does not show yet stays at
  // the tile's pins whatever starts.
  assign empty = !down_valid && (tile_request == '0);

endmodule
