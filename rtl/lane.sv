module lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         code_mask,
  input  logic [15:0]  exec_limit,

  input  logic         issue,
  input  logic [8:0]   issue_start,
  input  logic [9:0]   issue_length,
  input  logic [255:0] issue_payload,

  output logic         fetch_request,
  output logic [5:0]   fetch_request_row,
  input  logic         fetch_grant,
  input  logic         fetch_valid,
  input  logic [5:0]   fetch_row,
  input  logic [255:0] fetch_data,

  output logic         mem_request,
  output logic         mem_request_write,
  output logic [47:0]  mem_request_addr,
  output logic [63:0]  mem_request_wdata,
  input  logic         mem_grant,
  input  logic         mem_rsp_valid,
  input  logic [127:0] mem_rsp_data,

  output logic         reply_request,
  output logic         reply_high,
  output logic [511:0] reply_data,
  input  logic         reply_grant,

  output logic         done,
  output logic         done_error
);

  import amdu_pkg::*;

  typedef struct packed {
    logic       write;
    logic       load;
    logic       store;
    logic       reply;
    logic       reply_high;
    logic       branch_equal;
    logic       branch_not_equal;
    logic       branch_less;
    logic       finish;
    logic       error;
    logic       subtract;
    logic       select_sum;
    logic       select_and;
    logic       select_or;
    logic       select_xor;
    logic       select_shift;
    logic       shift_left;
    logic       shift_arithmetic;
    logic       select_less;
    logic       select_less_unsigned;
    logic       select_shori;
    logic [2:0] rd;
  } operation_t;

  logic         lane_clk;
  logic         busy;
  logic [8:0]   pc;
  logic [8:0]   start;
  logic [9:0]   length;
  logic [15:0]  count;
  logic [255:0] buffer;
  logic [5:0]   buffer_row;
  logic         buffer_valid;
  logic         fetch_wait;
  logic [63:0]  registers [0:7];

  logic         execute_valid;
  logic         execute_issue;
  operation_t   execute_operation;
  logic [63:0]  execute_a;
  logic [63:0]  execute_b_stored;
  logic [8:0]   execute_target_stored;
  logic         mem_pending;

  // clock gate
  // reset opens the gate, because a synchronous reset needs an edge to reach
  // the flip-flops behind it
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | issue | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // code masking
  operation_t   execute;
  logic [63:0]  execute_b;
  logic [8:0]   execute_target;

  assign execute = code_mask ? '0 : execute_operation;
  assign execute_b = execute_b_stored & {64{!code_mask}};
  assign execute_target = execute_target_stored & {9{!code_mask}};

  // execute stage
  logic [63:0] alu_result;
  logic [47:0] alu_address;
  logic        alu_equal;
  logic        alu_less;

  lane_alu u_lane_alu (
    .a                    (execute_a),
    .b                    (execute_b),
    .subtract             (execute.subtract),
    .select_sum           (execute.select_sum),
    .select_and           (execute.select_and),
    .select_or            (execute.select_or),
    .select_xor           (execute.select_xor),
    .select_shift         (execute.select_shift),
    .shift_left           (execute.shift_left),
    .shift_arithmetic     (execute.shift_arithmetic),
    .select_less          (execute.select_less),
    .select_less_unsigned (execute.select_less_unsigned),
    .select_shori         (execute.select_shori),
    .result               (alu_result),
    .address              (alu_address),
    .equal                (alu_equal),
    .less                 (alu_less)
  );

  logic        memory_response;
  logic        load_complete;
  logic [63:0] load_word;
  logic        memory_idle;
  logic        write_enable;
  logic [63:0] write_data;
  logic        finish;
  logic        execute_done;
  logic        execute_accept;
  logic        branch_taken;
  logic        redirect_pending;

  assign memory_response = mem_rsp_valid && mem_pending;
  assign memory_idle = !mem_pending || memory_response;
  assign load_complete = execute_valid && execute.load && !execute_issue && memory_response;
  assign load_word = mem_request_addr[3] ? mem_rsp_data[127:64] : mem_rsp_data[63:0];
  assign finish = execute_valid && execute.finish && memory_idle;

  // load data joins the result on its way to the registers and to forwarding
  assign write_enable = (execute_valid && execute.write) || load_complete;
  assign write_data = alu_result | ({64{load_complete}} & load_word);

  assign execute_done = execute_valid
                     && ((!execute.load && !execute.reply && !execute.finish)
                      || load_complete
                      || (execute.reply && reply_grant)
                      || (execute.finish && memory_idle));
  assign execute_accept = !execute_valid || (execute_done && !execute.finish);

  assign branch_taken = execute_valid
                     && ((execute.branch_equal && alu_equal)
                      || (execute.branch_not_equal && !alu_equal)
                      || (execute.branch_less && alu_less));

  assign redirect_pending = execute_valid
                         && (execute.branch_equal || execute.branch_not_equal || execute.branch_less || execute.finish);

  // decode stage
  // in the issue cycle decode reads the arriving row and payload directly,
  // since the buffer and registers are written at the end of that cycle
  logic [8:0]  decode_pc;
  logic [8:0]  offset;
  logic        decode_stop;
  logic        fetch_hit;
  logic        buffer_hit;
  logic        decode_hit;
  logic [31:0] fetch_word;
  logic [31:0] buffer_word;
  logic [31:0] instruction;

  assign decode_pc = issue ? issue_start : pc;

  // both cases are found from registers before the issue select, to keep
  // the issue cycle short
  assign offset = pc - start;
  assign decode_stop = issue
                     ? (issue_length == 10'd0 || exec_limit == 16'd0)
                     : ({1'b0, offset} >= length || count >= exec_limit);

  // a row arrives only while the lane waits for it, and pc holds meanwhile,
  // so the row number needs no compare
  assign fetch_hit = fetch_valid && (issue || fetch_wait);
  assign buffer_hit = !issue && buffer_valid && buffer_row == pc[8:3];
  assign decode_hit = fetch_hit || buffer_hit;
  assign fetch_word = fetch_data[32*decode_pc[2:0] +: 32];

  // the word select also applies the code mask to the buffer outputs
  always_comb begin
    buffer_word = '0;
    for (int word = 0; word < 8; word++) begin
      buffer_word |= {32{pc[2:0] == 3'(word) && !code_mask}} & buffer[32*word +: 32];
    end
  end
  assign instruction = fetch_hit ? fetch_word : buffer_word;

  logic [5:0]  opcode;
  logic [2:0]  rs1;
  logic [2:0]  rs2;
  logic [16:0] immediate;
  logic [63:0] simm;
  logic [8:0]  decode_target;
  logic        immediate_operand;
  logic        legal;
  logic        jump;
  operation_t  decode_operation;

  assign opcode = instruction[31:26];
  assign rs1 = instruction[22:20];
  assign rs2 = instruction[19:17];
  assign immediate = instruction[16:0];
  assign simm = {{47{immediate[16]}}, immediate};
  assign decode_target = decode_pc + immediate[8:0];

  always_comb begin
    decode_operation = '0;
    decode_operation.rd = instruction[25:23];
    immediate_operand = 1'b0;
    legal = 1'b1;
    jump = 1'b0;

    case (opcode)
      OP_END: begin
        decode_operation.finish = 1'b1;
        decode_operation.error = immediate[0];
      end
      OP_ADD: begin
        decode_operation.write = 1'b1;
        decode_operation.select_sum = 1'b1;
      end
      OP_SUB: begin
        decode_operation.write = 1'b1;
        decode_operation.select_sum = 1'b1;
        decode_operation.subtract = 1'b1;
      end
      OP_AND: begin
        decode_operation.write = 1'b1;
        decode_operation.select_and = 1'b1;
      end
      OP_OR: begin
        decode_operation.write = 1'b1;
        decode_operation.select_or = 1'b1;
      end
      OP_XOR: begin
        decode_operation.write = 1'b1;
        decode_operation.select_xor = 1'b1;
      end
      OP_SLL: begin
        decode_operation.write = 1'b1;
        decode_operation.select_shift = 1'b1;
        decode_operation.shift_left = 1'b1;
      end
      OP_SRL: begin
        decode_operation.write = 1'b1;
        decode_operation.select_shift = 1'b1;
      end
      OP_SRA: begin
        decode_operation.write = 1'b1;
        decode_operation.select_shift = 1'b1;
        decode_operation.shift_arithmetic = 1'b1;
      end
      OP_SLT: begin
        decode_operation.write = 1'b1;
        decode_operation.select_less = 1'b1;
        decode_operation.subtract = 1'b1;
      end
      OP_SLTU: begin
        decode_operation.write = 1'b1;
        decode_operation.select_less_unsigned = 1'b1;
        decode_operation.subtract = 1'b1;
      end
      OP_ADDI: begin
        decode_operation.write = 1'b1;
        decode_operation.select_sum = 1'b1;
        immediate_operand = 1'b1;
      end
      OP_ANDI: begin
        decode_operation.write = 1'b1;
        decode_operation.select_and = 1'b1;
        immediate_operand = 1'b1;
      end
      OP_ORI: begin
        decode_operation.write = 1'b1;
        decode_operation.select_or = 1'b1;
        immediate_operand = 1'b1;
      end
      OP_XORI: begin
        decode_operation.write = 1'b1;
        decode_operation.select_xor = 1'b1;
        immediate_operand = 1'b1;
      end
      OP_SLLI: begin
        decode_operation.write = 1'b1;
        decode_operation.select_shift = 1'b1;
        decode_operation.shift_left = 1'b1;
        immediate_operand = 1'b1;
      end
      OP_SRLI: begin
        decode_operation.write = 1'b1;
        decode_operation.select_shift = 1'b1;
        immediate_operand = 1'b1;
      end
      OP_SRAI: begin
        decode_operation.write = 1'b1;
        decode_operation.select_shift = 1'b1;
        decode_operation.shift_arithmetic = 1'b1;
        immediate_operand = 1'b1;
      end
      OP_SHORI: begin
        decode_operation.write = 1'b1;
        decode_operation.select_shori = 1'b1;
        immediate_operand = 1'b1;
      end
      OP_BEQ: begin
        decode_operation.branch_equal = 1'b1;
        decode_operation.subtract = 1'b1;
      end
      OP_BNE: begin
        decode_operation.branch_not_equal = 1'b1;
        decode_operation.subtract = 1'b1;
      end
      OP_BLT: begin
        decode_operation.branch_less = 1'b1;
        decode_operation.subtract = 1'b1;
      end
      OP_JMP: begin
        jump = 1'b1;
      end
      OP_LD: begin
        decode_operation.load = 1'b1;
        immediate_operand = 1'b1;
      end
      OP_ST: begin
        decode_operation.store = 1'b1;
        immediate_operand = 1'b1;
      end
      OP_REPLY: begin
        decode_operation.reply = 1'b1;
        decode_operation.reply_high = rs1[2];
      end
      default: begin
        legal = 1'b0;
      end
    endcase

    // an address outside the handler, the instruction limit or an unknown
    // opcode ends the handler with an error instead of executing
    if (decode_stop || !legal) begin
      decode_operation = '0;
      decode_operation.finish = 1'b1;
      decode_operation.error = 1'b1;
      jump = 1'b0;
    end
  end

  // operand read with forwarding
  // the result is selected last, because it arrives latest
  logic [2:0]  operand_index [0:1];
  logic [63:0] operand_value [0:1];
  logic [63:0] value_rs1;
  logic [63:0] value_rs2;

  assign operand_index[0] = rs1;
  assign operand_index[1] = rs2;

  always_comb begin
    for (int operand = 0; operand < 2; operand++) begin
      if (issue) begin
        operand_value[operand] = operand_index[operand][2] ? 64'd0 : issue_payload[64*operand_index[operand][1:0] +: 64];
      end else begin
        operand_value[operand] = registers[operand_index[operand]];
      end

      if (write_enable && execute.rd == operand_index[operand]) begin
        operand_value[operand] = write_data;
      end
    end
  end

  assign value_rs1 = operand_value[0];
  assign value_rs2 = operand_value[1];

  // pipeline control
  logic decode_memory;
  logic decode_ready;
  logic decode_advance;
  logic decode_transfer;

  assign decode_memory = decode_operation.load || decode_operation.store;
  assign decode_ready = decode_stop || (decode_hit && (!decode_memory || memory_idle));
  assign decode_advance = (busy || issue) && decode_ready && execute_accept;
  assign decode_transfer = decode_advance && !branch_taken;

  assign fetch_request = busy
                      && !issue
                      && !fetch_wait
                      && !decode_hit
                      && !decode_stop
                      && !redirect_pending;
  assign fetch_request_row = pc[8:3];

  assign reply_request = execute_valid && execute.reply;
  assign reply_high = execute.reply_high;

  for (genvar index = 0; index < 8; index++) begin : g_reply_data
    assign reply_data[64*index +: 64] = registers[index];
  end

  assign done = finish;
  assign done_error = finish && execute.error;

  // lane state
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pc <= '0;
      start <= '0;
      length <= '0;
      count <= '0;
      buffer_row <= '0;
      buffer_valid <= 1'b0;
      fetch_wait <= 1'b0;
      execute_valid <= 1'b0;
      execute_issue <= 1'b0;
      mem_pending <= 1'b0;
      mem_request <= 1'b0;
    end else begin
      if (issue) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end

      if (branch_taken) begin
        pc <= execute_target;
      end else if (decode_transfer) begin
        pc <= jump ? decode_target : decode_pc + 9'd1;
      end else if (issue) begin
        pc <= issue_start;
      end

      if (issue) begin
        start <= issue_start;
        length <= issue_length;
        count <= {15'd0, decode_transfer};
      end else if (decode_transfer) begin
        count <= count + 16'd1;
      end

      if (fetch_hit) begin
        buffer_row <= fetch_row;
        buffer_valid <= 1'b1;
      end else if (issue) begin
        buffer_valid <= 1'b0;
      end

      if (issue) begin
        fetch_wait <= !fetch_valid;
      end else begin
        fetch_wait <= fetch_grant || (fetch_wait && !fetch_valid);
      end

      execute_valid <= decode_transfer || (execute_valid && !execute_done);
      execute_issue <= decode_transfer && decode_memory;

      if (decode_transfer && decode_memory) begin
        mem_pending <= 1'b1;
      end else if (issue || memory_response) begin
        mem_pending <= 1'b0;
      end

      if (issue) begin
        mem_request <= 1'b0;
      end else if (execute_valid && execute_issue) begin
        mem_request <= 1'b1;
      end else if (mem_grant) begin
        mem_request <= 1'b0;
      end
    end
  end

  // datapath
  always_ff @(posedge lane_clk) begin
    if (fetch_hit) begin
      buffer <= fetch_data;
    end

    if (decode_advance) begin
      execute_operation <= decode_operation;
      execute_target_stored <= decode_target;
    end

    execute_a <= value_rs1;
    execute_b_stored <= immediate_operand ? simm : value_rs2;

    if (execute_valid && execute_issue) begin
      mem_request_write <= execute.store;
      mem_request_addr <= alu_address;
    end

    if (decode_advance && decode_operation.store) begin
      mem_request_wdata <= value_rs2;
    end
  end

  // register file
  for (genvar index = 0; index < 8; index++) begin : g_register
    always_ff @(posedge lane_clk) begin
      if (issue) begin
        registers[index] <= index < 4 ? issue_payload[64*(index % 4) +: 64] : 64'd0;
      end else if (write_enable && execute.rd == 3'(index)) begin
        registers[index] <= write_data;
      end
    end
  end

endmodule
