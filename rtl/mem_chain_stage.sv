module mem_chain_stage #(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        up_valid,
  output logic        up_ready,
  input  logic        up_higher,
  input  logic        up_write,
  input  logic [5:0]  up_tag,
  input  logic [47:3] up_addr,
  input  logic [63:0] up_wdata,

  input  logic        north_valid,
  output logic        north_ready,
  input  logic        north_write,
  input  logic [2:0]  north_lane,
  input  logic [47:3] north_addr,
  input  logic [63:0] north_wdata,

  input  logic        south_valid,
  output logic        south_ready,
  input  logic        south_write,
  input  logic [2:0]  south_lane,
  input  logic [47:3] south_addr,
  input  logic [63:0] south_wdata,

  output logic        down_valid,
  input  logic        down_ready,
  output logic        down_higher,
  output logic        down_write,
  output logic [5:0]  down_tag,
  output logic [47:3] down_addr,
  output logic [63:0] down_wdata
);

  // A tile sends on the ready it registered a cycle earlier, so up to three
  // beats can arrive before a dropped ready is seen; three entries a tile
  // keep ready at 1 while the stage drains.
  localparam int DEPTH = 3;
  localparam int TILE_WIDTH = 1 + 3 + 45 + 64;
  localparam int WIDTH = 1 + 6 + 45 + 64;

  logic [TILE_WIDTH-1:0] pin_data [2];
  logic [1:0]            pin_valid;

  logic [TILE_WIDTH-1:0] entry [2][DEPTH];
  logic [1:0]            head [2];
  logic [1:0]            count [2];
  logic [1:0]            count_next [2];
  logic [1:0]            push_slot [2];
  logic [1:0]            ready_q;
  logic [1:0]            ready_prev;

  logic [1:0]            tile_request;
  logic [TILE_WIDTH-1:0] tile_head [2];
  logic [WIDTH-1:0]      tile_beat [2];
  logic [1:0]            tile_push;
  logic [1:0]            tile_pop;

  logic [1:0]       last_grant;
  logic             up_keeps_turn;
  logic             up_first;
  logic             north_first;
  logic             south_first;
  logic [2:0]       request;
  logic [2:0]       grant;
  logic [1:0]       grant_index;
  logic             stage_ready;
  logic             stage_valid;
  logic             stage_higher;
  logic [WIDTH-1:0] stage_data;
  logic [WIDTH-1:0] down_data;

  assign pin_valid = {south_valid, north_valid};
  assign pin_data[0] = {north_write, north_lane, north_addr, north_wdata};
  assign pin_data[1] = {south_write, south_lane, south_addr, south_wdata};

  // tile holding entries
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      tile_request[t] = (count[t] != 2'd0) || pin_valid[t];
      tile_head[t] = (count[t] != 2'd0) ? entry[t][head[t]] : pin_data[t];
      tile_beat[t] = {tile_head[t][TILE_WIDTH-1], 3'(2*COLUMN + t), tile_head[t][TILE_WIDTH-2:0]};
      tile_pop[t] = grant[t+1] && (count[t] != 2'd0);
      tile_push[t] = pin_valid[t] && !(grant[t+1] && (count[t] == 2'd0));
      push_slot[t] = 2'((32'(head[t]) + 32'(count[t])) % DEPTH);
      count_next[t] = count[t] + 2'(tile_push[t]) - 2'(tile_pop[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 2; t++) begin
        head[t] <= '0;
        count[t] <= '0;
      end
      ready_q <= '0;
      ready_prev <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        count[t] <= count_next[t];
        if (tile_pop[t]) begin
          head[t] <= (head[t] == 2'(DEPTH - 1)) ? 2'd0 : head[t] + 2'd1;
        end
        ready_q[t] <= (DEPTH - 32'(count_next[t])) >= (32'(ready_q[t]) + 32'(ready_prev[t]) + 1);
      end
      ready_prev <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (tile_push[t]) begin
        entry[t][push_slot[t]] <= pin_data[t];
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
  assign request = {tile_request, up_valid} & {3{stage_ready}};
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
        stage_data = tile_beat[0];
      end
      2'd2: begin
        stage_higher = last_grant != 2'd2;
        stage_data = tile_beat[1];
      end
      default: begin
        stage_higher = up_keeps_turn;
        stage_data = {up_write, up_tag, up_addr, up_wdata};
      end
    endcase
  end

  skid_buffer #(
    .WIDTH (1 + WIDTH)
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

  assign {down_write, down_tag, down_addr, down_wdata} = down_data;

endmodule
