module scoreboard
  import amdu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic       insert_valid,
  input  logic       insert_start,
  input  logic [5:0] insert_slot,
  input  logic [7:0] insert_handler,
  input  lock_key_t  insert_key,

  input  logic       start_valid,
  output logic       pick_valid,
  output logic [5:0] pick_slot,
  output logic [7:0] pick_handler,
  output lock_key_t  pick_key,
  output logic       pick_retry,

  input  lock_key_t  search_key,
  output logic       search_blocked,

  input  logic       compare_valid,
  input  logic       outcome_remove,

  input  logic       wake_valid,
  input  logic [1:0] wake_bank,
  input  logic [7:0] wake_index,

  output logic       empty
);

  localparam int N = QUEUE_DEPTH;

  typedef struct packed {
    logic       valid;
    logic       dispatched;
    logic       in_flight;
    logic       settling;
    logic       flag;
    logic [5:0] slot;
    logic [7:0] handler;
    lock_key_t  key;
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic       dispatched;
    logic       in_flight;
    logic       settling;
    logic       flag;
  } state_t;

  localparam int PAYLOAD_WIDTH = $bits(entry_t) - $bits(state_t);

  entry_t [N-1:0] entries;
  entry_t [N:0]   updated;
  entry_t inserted;

  state_t [N-1:0]             state_q;
  logic [N-1:0][PAYLOAD_WIDTH-1:0] payload_q;

  logic [N-1:0] removal;
  logic [N-1:0] gap;
  logic [N-1:0] move;
  logic [N-1:0] valid;
  logic [N-1:0] in_flight;
  logic [N-1:0] older;
  logic [N-1:0] waiter;
  logic [N-1:0] same;
  logic [N-1:0] candidate;
  logic [N-1:0] oldest;
  entry_t       chosen;

  function automatic logic [N-1:0] prefix_or(input logic [N-1:0] value);
    logic [N-1:0] result;
    result = value;
    for (int step = 1; step < N; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // state changes in place
  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic start;
      logic hit;

      start = start_valid && entries[i].valid && !entries[i].in_flight && (entries[i].slot == pick_slot);

      // a release flags waiters and the message in its compare cycle. a message
      // in cycle 1 or 2 is not flagged, because its compare sees the release.
      hit = wake_valid && entries[i].valid && entries[i].dispatched
          && (!entries[i].in_flight || compare_valid)
          && (entries[i].key.bank == wake_bank) && (entries[i].key.index == wake_index);

      removal[i] = entries[i].settling && outcome_remove;

      updated[i] = entries[i];
      updated[i].valid = entries[i].valid && !removal[i];
      updated[i].dispatched = entries[i].dispatched || start;
      updated[i].in_flight = start || (entries[i].in_flight && !compare_valid);
      updated[i].settling = entries[i].in_flight && compare_valid;
      updated[i].flag = !start && (entries[i].flag || hit);

      in_flight[i] = entries[i].in_flight;
      valid[i] = entries[i].valid;
    end
    updated[N] = inserted;
  end

  // entries fall one place into any gap below them, so arrival order is kept
  // and a new entry always enters at the top
  always_comb begin
    for (int i = 0; i < N; i++) begin
      gap[i] = !entries[i].valid || removal[i];
    end
  end

  assign move = prefix_or(gap);

  always_comb begin
    inserted = '0;
    if (insert_valid) begin
      inserted.valid = 1'b1;
      inserted.dispatched = insert_start;
      inserted.in_flight = insert_start;
      inserted.slot = insert_slot;
      inserted.handler = insert_handler;
      inserted.key = insert_key;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (!rst_n || clear) begin
        state_q[i] <= '0;
      end else if (move[i]) begin
        state_q[i] <= updated[i+1][$bits(entry_t)-1 -: $bits(state_t)];
      end else begin
        state_q[i] <= updated[i][$bits(entry_t)-1 -: $bits(state_t)];
      end
    end
  end

  // Odd entries keep their payload inverted. The scan flip-flop has only an
  // inverted output, so a payload that falls one place then goes straight
  // from one flip-flop to the next without an inverter.
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (rst_n && !clear && move[i]) begin
        payload_q[i] <= updated[i+1][PAYLOAD_WIDTH-1:0] ^ {PAYLOAD_WIDTH{i % 2 == 1}};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      entries[i] = {state_q[i], payload_q[i] ^ {PAYLOAD_WIDTH{i % 2 == 1}}};
    end
  end

  // same-address search for the message in cycle 2
  assign older = ~prefix_or(in_flight);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      waiter[i] = entries[i].valid && entries[i].dispatched && !entries[i].in_flight
                && !(entries[i].settling && outcome_remove);
      same[i] = entries[i].key == search_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      search_blocked <= 1'b0;
    end else begin
      search_blocked <= |(waiter & older & same);
    end
  end

  // oldest candidate, new or flagged
  always_comb begin
    for (int i = 0; i < N; i++) begin
      candidate[i] = entries[i].valid && !entries[i].in_flight && !entries[i].settling
                   && (!entries[i].dispatched || entries[i].flag);
    end
  end

  assign oldest = candidate & ~(prefix_or(candidate) << 1);

  always_comb begin
    chosen = '0;
    for (int i = 0; i < N; i++) begin
      chosen = chosen | (oldest[i] ? entries[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pick_valid <= 1'b0;
    end else if (|candidate) begin
      pick_valid <= 1'b1;
    end else begin
      pick_valid <= insert_valid && !insert_start;
    end
  end

  always_ff @(posedge clk) begin
    if (|candidate) begin
      pick_slot <= chosen.slot;
      pick_handler <= chosen.handler;
      pick_key <= chosen.key;
      pick_retry <= chosen.dispatched;
    end else begin
      pick_slot <= insert_slot;
      pick_handler <= insert_handler;
      pick_key <= insert_key;
      pick_retry <= 1'b0;
    end
  end

  assign empty = !(|valid);

endmodule
