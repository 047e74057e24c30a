module bist_engine #(
  parameter int ADDRESS_WIDTH = 6,
  parameter int DATA_WIDTH = 256
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run,
  input  logic                     continuous,
  output logic                     memory_ce,
  output logic                     memory_we,
  output logic [ADDRESS_WIDTH-1:0] memory_address,
  output logic                     memory_value,
  input  logic [DATA_WIDTH-1:0]    memory_rd,
  output logic                     busy,
  output logic                     done,
  output logic                     fail,
  output logic [7:0]               fail_address
);

  localparam int GROUP_WIDTH = 16;
  localparam int GROUPS = DATA_WIDTH / GROUP_WIDTH;
  localparam logic [ADDRESS_WIDTH-1:0] TOP_ADDRESS = '1;

  logic                     armed;
  logic                     running;
  logic [2:0]               element;
  logic                     second;
  logic [ADDRESS_WIDTH-1:0] address;
  logic                     start;

  logic                     access_read;
  logic                     access_value;
  logic                     address_done;
  logic                     descending;
  logic                     last_address;
  logic                     pass_end;

  logic                     read0_valid;
  logic                     read0_last;
  logic                     read1_valid;
  logic                     read1_last;
  logic                     read1_expect;
  logic [ADDRESS_WIDTH-1:0] read1_address;
  logic                     read2_valid;
  logic                     read2_last;
  logic [ADDRESS_WIDTH-1:0] read2_address;
  logic [GROUPS-1:0]        mismatch;

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    case (element)
      3'd0: begin
        access_read = 1'b0;
        access_value = 1'b0;
        address_done = 1'b1;
      end
      3'd1,
      3'd3: begin
        access_read = !second;
        access_value = second;
        address_done = second;
      end
      3'd2,
      3'd4: begin
        access_read = !second;
        access_value = !second;
        address_done = second;
      end
      default: begin
        access_read = 1'b1;
        access_value = 1'b0;
        address_done = 1'b1;
      end
    endcase
  end

  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == '0 : address == TOP_ADDRESS;
  assign pass_end = running && element == 3'd5 && last_address;
  assign start = run && armed && !busy;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      busy <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= '0;
    end else begin
      if (!run) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end

      busy <= start || running || read0_valid || read1_valid || read2_valid;

      if (start) begin
        running <= 1'b1;
        element <= 3'd0;
        second <= 1'b0;
        address <= '0;
      end else if (running) begin
        if (!address_done) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!last_address) begin
            if (descending) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end else if (element != 3'd5) begin
            element <= element + 3'd1;
            if (element == 3'd2 || element == 3'd3) begin
              address <= TOP_ADDRESS;
            end else begin
              address <= '0;
            end
          end else begin
            element <= 3'd0;
            address <= '0;
            running <= run && continuous;
          end
        end
      end
    end
  end

  // memory port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_ce <= 1'b0;
      memory_we <= 1'b0;
      memory_address <= '0;
      memory_value <= 1'b0;
      read0_valid <= 1'b0;
      read0_last <= 1'b0;
    end else begin
      memory_ce <= running;
      memory_we <= running && !access_read;
      memory_address <= address;
      memory_value <= access_value;
      read0_valid <= running && access_read;
      read0_last <= pass_end;
    end
  end

  // compare in two steps: the macro output is first reduced to one
  // mismatch bit per 16-bit group, which keeps the path from the macro short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_last <= 1'b0;
      read1_expect <= 1'b0;
      read1_address <= '0;
      read2_valid <= 1'b0;
      read2_last <= 1'b0;
      read2_address <= '0;
      mismatch <= '0;
    end else begin
      read1_valid <= read0_valid;
      read1_last <= read0_last;
      read1_expect <= memory_value;
      read1_address <= memory_address;
      read2_valid <= read1_valid;
      read2_last <= read1_last;
      read2_address <= read1_address;
      for (int group = 0; group < GROUPS; group++) begin
        mismatch[group] <= |(memory_rd[group*GROUP_WIDTH +: GROUP_WIDTH] ^ {GROUP_WIDTH{read1_expect}});
      end
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_address <= 8'd0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_address <= 8'd0;
    end else begin
      if (read2_valid && |mismatch && !fail) begin
        fail <= 1'b1;
        fail_address <= 8'(read2_address);
      end
      if (read2_last) begin
        done <= 1'b1;
      end
    end
  end

endmodule
