module core_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_request,
  input  logic        op_write,
  input  logic [15:0] op_address,
  input  logic [31:0] op_wdata,
  output logic        op_acknowledge,
  output logic [31:0] op_rdata,
  output logic        op_error,
  input  logic        count_message,
  input  logic        count_issue,
  input  logic        count_drop,
  input  logic        count_wait,
  input  logic        count_error,
  input  logic        count_reply,
  input  logic        accepting,
  input  logic        init_busy,
  input  logic        bist_active,
  input  logic        idle,
  input  logic        tables_invalidate,
  input  logic        code_read_block,
  output logic        control_enable,
  output logic        control_tables_valid,
  output logic        reload_needed,
  output logic [15:0] exec_limit,
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata,
  output logic        load_request,
  output logic        load_write,
  output logic [8:0]  load_address,
  output logic [31:0] load_wdata,
  input  logic [3:0]  load_done,
  input  logic [31:0] load_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h414D_4455;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(amdu_pkg::QUEUE_DEPTH), 4'(amdu_pkg::TILES), 4'(LANES)};

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_TABLE,
    ACCESS_LOAD,
    ACCESS_ACKNOWLEDGE
  } access_t;

  access_t     access;
  logic        abandoned;
  logic [3:0]  load_seen;
  logic [31:0] message_count;
  logic [31:0] issue_count;
  logic [31:0] reply_count;
  logic [31:0] error_count;
  logic [31:0] drop_count;
  logic [31:0] wait_count;

  logic        op_start;
  logic        register_hit;
  logic        handler_hit;
  logic        ucode_hit;
  logic        register_mapped;
  logic [31:0] register_value;
  logic        control_write;
  logic        exec_limit_write;
  logic [3:0]  load_complete;

  // address decode
  assign op_start = op_request && !op_acknowledge && access == ACCESS_IDLE;
  assign register_hit = op_address[15:6] == 10'd0 && op_address[1:0] == 2'd0;
  assign handler_hit = op_address[15:10] == 6'd1 && op_address[1:0] == 2'd0;
  assign ucode_hit = op_address[15:11] == 5'd1 && op_address[1:0] == 2'd0;

  always_comb begin
    register_mapped = 1'b1;
    case (op_address[5:2])
      4'h0: register_value = ID_VALUE;
      4'h1: register_value = CONFIG_VALUE;
      4'h2: register_value = {30'd0, control_tables_valid, control_enable};
      4'h3: register_value = {26'd0, reload_needed, idle, control_tables_valid, bist_active, init_busy, accepting};
      4'h4: register_value = {16'd0, exec_limit};
      4'h8: register_value = message_count;
      4'h9: register_value = issue_count;
      4'ha: register_value = reply_count;
      4'hb: register_value = error_count;
      4'hc: register_value = drop_count;
      4'hd: register_value = wait_count;
      default: begin
        register_value = 32'd0;
        register_mapped = 1'b0;
      end
    endcase
  end

  assign control_write = op_start && op_write && register_hit && op_address[5:2] == 4'h2;
  assign exec_limit_write = op_start && op_write && register_hit && op_address[5:2] == 4'h4;
  assign load_complete = load_seen | load_done;

  // access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= ACCESS_IDLE;
      abandoned <= 1'b0;
      load_seen <= 4'd0;
      op_acknowledge <= 1'b0;
      op_rdata <= 32'd0;
      op_error <= 1'b0;
      table_request <= 1'b0;
      table_write <= 1'b0;
      table_address <= 8'd0;
      table_wdata <= 32'd0;
      load_request <= 1'b0;
      load_write <= 1'b0;
      load_address <= 9'd0;
      load_wdata <= 32'd0;
    end else begin
      table_request <= 1'b0;
      load_request <= 1'b0;

      case (access)
        ACCESS_IDLE: begin
          abandoned <= 1'b0;
          load_seen <= 4'd0;
          if (op_start) begin
            op_rdata <= 32'd0;
            op_error <= 1'b0;
            if (handler_hit) begin
              table_request <= 1'b1;
              table_write <= op_write;
              table_address <= op_address[9:2];
              table_wdata <= op_wdata;
              access <= ACCESS_TABLE;
            end else if (ucode_hit && op_write && code_read_block) begin
              // While code reads are blocked a microcode row cannot be read
              // for the merge, so the write is refused and changes nothing.
              op_error <= 1'b1;
              op_acknowledge <= 1'b1;
              access <= ACCESS_ACKNOWLEDGE;
            end else if (ucode_hit) begin
              load_request <= 1'b1;
              load_write <= op_write;
              load_address <= op_address[10:2];
              load_wdata <= op_wdata;
              access <= ACCESS_LOAD;
            end else begin
              if (!register_hit || !register_mapped) begin
                op_error <= 1'b1;
              end else if (!op_write) begin
                op_rdata <= register_value;
              end
              op_acknowledge <= 1'b1;
              access <= ACCESS_ACKNOWLEDGE;
            end
          end
        end

        // a request dropped by a ctl_clk reset is finished without an
        // acknowledge, so that the next request is not answered by this one
        ACCESS_TABLE: begin
          if (!op_request) begin
            abandoned <= 1'b1;
          end
          if (table_done) begin
            if (abandoned || !op_request) begin
              access <= ACCESS_IDLE;
            end else begin
              if (!table_write) begin
                op_rdata <= table_rdata;
              end
              op_acknowledge <= 1'b1;
              access <= ACCESS_ACKNOWLEDGE;
            end
          end
        end

        ACCESS_LOAD: begin
          if (!op_request) begin
            abandoned <= 1'b1;
          end
          load_seen <= load_complete;
          if (load_done[0] && !load_write) begin
            op_rdata <= load_rdata;
          end
          if (load_complete == 4'hf) begin
            if (abandoned || !op_request) begin
              access <= ACCESS_IDLE;
            end else begin
              op_acknowledge <= 1'b1;
              access <= ACCESS_ACKNOWLEDGE;
            end
          end
        end

        default: begin
          if (!op_request) begin
            op_acknowledge <= 1'b0;
            access <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      control_tables_valid <= 1'b0;
      reload_needed <= 1'b0;
      exec_limit <= 16'd1024;
    end else begin
      if (control_write) begin
        control_enable <= op_wdata[0];
      end

      if (tables_invalidate) begin
        control_tables_valid <= 1'b0;
        reload_needed <= 1'b1;
      end else if (control_write) begin
        control_tables_valid <= op_wdata[1];
        if (op_wdata[1]) begin
          reload_needed <= 1'b0;
        end
      end

      if (exec_limit_write) begin
        exec_limit <= op_wdata[15:0];
      end
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_count <= 32'd0;
      issue_count <= 32'd0;
      reply_count <= 32'd0;
      error_count <= 32'd0;
      drop_count <= 32'd0;
      wait_count <= 32'd0;
    end else begin
      message_count <= message_count + 32'(count_message);
      issue_count <= issue_count + 32'(count_issue);
      reply_count <= reply_count + 32'(count_reply);
      error_count <= error_count + 32'(count_error);
      drop_count <= drop_count + 32'(count_drop);
      wait_count <= wait_count + 32'(count_wait);
    end
  end

endmodule
