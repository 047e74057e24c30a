package amdu_model;

  // opcodes
  localparam bit [5:0] OP_END = 6'h00;
  localparam bit [5:0] OP_ADD = 6'h01;
  localparam bit [5:0] OP_SUB = 6'h02;
  localparam bit [5:0] OP_AND = 6'h03;
  localparam bit [5:0] OP_OR = 6'h04;
  localparam bit [5:0] OP_XOR = 6'h05;
  localparam bit [5:0] OP_SLL = 6'h06;
  localparam bit [5:0] OP_SRL = 6'h07;
  localparam bit [5:0] OP_SRA = 6'h08;
  localparam bit [5:0] OP_SLT = 6'h09;
  localparam bit [5:0] OP_SLTU = 6'h0a;
  localparam bit [5:0] OP_ADDI = 6'h0b;
  localparam bit [5:0] OP_ANDI = 6'h0c;
  localparam bit [5:0] OP_ORI = 6'h0d;
  localparam bit [5:0] OP_XORI = 6'h0e;
  localparam bit [5:0] OP_SLLI = 6'h0f;
  localparam bit [5:0] OP_SRLI = 6'h10;
  localparam bit [5:0] OP_SRAI = 6'h11;
  localparam bit [5:0] OP_SHORI = 6'h12;
  localparam bit [5:0] OP_BEQ = 6'h18;
  localparam bit [5:0] OP_BNE = 6'h19;
  localparam bit [5:0] OP_BLT = 6'h1a;
  localparam bit [5:0] OP_JMP = 6'h1b;
  localparam bit [5:0] OP_LD = 6'h20;
  localparam bit [5:0] OP_ST = 6'h21;
  localparam bit [5:0] OP_REPLY = 6'h28;

  // register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONFIG = 16'h0004;
  localparam bit [15:0] REG_CONTROL = 16'h0008;
  localparam bit [15:0] REG_STATUS = 16'h000c;
  localparam bit [15:0] REG_EXEC_LIMIT = 16'h0010;
  localparam bit [15:0] REG_MSG_COUNT = 16'h0020;
  localparam bit [15:0] REG_ISSUE_COUNT = 16'h0024;
  localparam bit [15:0] REG_REPLY_COUNT = 16'h0028;
  localparam bit [15:0] REG_ERROR_COUNT = 16'h002c;
  localparam bit [15:0] REG_DROP_COUNT = 16'h0030;
  localparam bit [15:0] REG_WAIT_COUNT = 16'h0034;
  localparam bit [15:0] REG_HANDLER = 16'h0400;
  localparam bit [15:0] REG_UCODE = 16'h0800;

  localparam bit [31:0] ID_VALUE = 32'h414d4455;
  localparam int EXEC_LIMIT_RESET = 1024;

  localparam int STATUS_ACCEPTING = 0;
  localparam int STATUS_INIT_BUSY = 1;
  localparam int STATUS_BIST_ACTIVE = 2;
  localparam int STATUS_TABLES_VALID = 3;
  localparam int STATUS_IDLE = 4;
  localparam int STATUS_RELOAD_NEEDED = 5;

  // timing figures that the bench relies on
  localparam int CORE_RESET_CYCLES = 72;
  localparam int CTL_RESET_CYCLES = 4;
  localparam int TCK_RESET_CYCLES = 2;
  localparam int DRAIN_CYCLES = 256;
  localparam int FIRST_ISSUE_LATENCY = 8;
  localparam int MEMORY_RESPONSE_LIMIT = 256;

  // IEEE 1687 path
  localparam int BIST_BITS = 16;
  localparam int KEY_BITS = 64;
  localparam int OPEN_ENGINES = 6;
  localparam int CODE_ENGINES = 5;

  typedef enum int {
    END_NORMAL,
    END_FLAGGED,
    END_BAD_OPCODE,
    END_OUT_OF_RANGE,
    END_LIMIT
  } finish_e;

  typedef struct packed {
    bit [1:0] bank;
    bit [7:0] index;
    bit [23:0] tag;
  } lock_slot_t;

  function automatic lock_slot_t lock_slot(bit [33:0] address);
    lock_slot_t slot;
    slot.tag = address[33:10];
    slot.index = address[9:2] ^ address[17:10] ^ address[25:18];
    slot.bank = address[1:0] ^ address[11:10] ^ address[27:26];
    return slot;
  endfunction

  // inverse of lock_slot
  function automatic bit [33:0] lock_address(bit [1:0] bank, bit [7:0] index, bit [23:0] tag);
    bit [33:0] address;
    address[33:10] = tag;
    address[9:2] = index ^ address[17:10] ^ address[25:18];
    address[1:0] = bank ^ address[11:10] ^ address[27:26];
    return address;
  endfunction

  // instruction encoding
  function automatic bit [31:0] instruction(bit [5:0] op, int rd, int rs1, int rs2, int imm);
    bit [31:0] word;
    word[31:26] = op;
    word[25:23] = 3'(rd);
    word[22:20] = 3'(rs1);
    word[19:17] = 3'(rs2);
    word[16:0] = 17'(imm);
    return word;
  endfunction

  function automatic bit [31:0] alu(bit [5:0] op, int rd, int rs1, int rs2);
    return instruction(op, rd, rs1, rs2, 0);
  endfunction

  function automatic bit [31:0] alu_imm(bit [5:0] op, int rd, int rs1, int imm);
    return instruction(op, rd, rs1, 0, imm);
  endfunction

  function automatic bit [31:0] branch(bit [5:0] op, int rs1, int rs2, int offset);
    return instruction(op, 0, rs1, rs2, offset);
  endfunction

  function automatic bit [31:0] jump(int offset);
    return instruction(OP_JMP, 0, 0, 0, offset);
  endfunction

  function automatic bit [31:0] load(int rd, int rs1, int offset);
    return instruction(OP_LD, rd, rs1, 0, offset);
  endfunction

  function automatic bit [31:0] store(int rs2, int rs1, int offset);
    return instruction(OP_ST, 0, rs1, rs2, offset);
  endfunction

  function automatic bit [31:0] reply(int base);
    return instruction(OP_REPLY, 0, base, 0, 0);
  endfunction

  function automatic bit [31:0] finish(bit error);
    return instruction(OP_END, 0, 0, 0, int'(error));
  endfunction

  function automatic bit [31:0] handler_entry(int start, int length, bit lock, bit valid);
    bit [31:0] entry;
    entry[8:0] = 9'(start);
    entry[18:9] = 10'(length);
    entry[19] = lock;
    entry[31] = valid;
    return entry;
  endfunction

  function automatic bit [255:0] message(bit [7:0] handler, bit [33:0] lock_addr, bit [13:0] sequence_id,
                                         bit [63:0] w1, bit [63:0] w2, bit [63:0] w3);
    bit [63:0] w0;
    w0[7:0] = handler;
    w0[15:8] = sequence_id[7:0];
    w0[49:16] = lock_addr;
    w0[63:50] = sequence_id;
    return {w3, w2, w1, w0};
  endfunction

  // words never written read as a function of their address
  function automatic bit [63:0] initial_word(bit [47:0] address);
    return {address[31:0] ^ 32'h5a5a_0f0f, 16'hc0de, address[15:0]};
  endfunction

  class memory_image;
    bit [63:0] words[bit [47:0]];

    function bit [63:0] read(bit [47:0] address);
      bit [47:0] aligned = {address[47:3], 3'b000};
      if (words.exists(aligned))
        return words[aligned];
      return initial_word(aligned);
    endfunction

    function void write(bit [47:0] address, bit [63:0] data);
      words[{address[47:3], 3'b000}] = data;
    endfunction

    function memory_image copy();
      memory_image other = new();
      other.words = words;
      return other;
    endfunction
  endclass

  class handler_result;
    bit [255:0] replies[$];
    bit [47:0] store_address[$];
    bit [63:0] store_data[$];
    bit [47:0] load_address[$];
    finish_e finish;
    int executed;
    bit dropped;

    function bit error();
      return !dropped && finish != END_NORMAL;
    endfunction
  endclass

  // the lane as the instruction set defines it, one instruction at a time
  class lane_model;
    bit [63:0] r[8];
    bit [8:0] pc;
    bit [8:0] start;
    bit [9:0] length;

    function handler_result run(bit [31:0] entry, bit [255:0] payload, const ref bit [31:0] code[512],
                                memory_image memory, int exec_limit);
      handler_result result = new();
      result.executed = 0;
      result.dropped = 0;
      start = entry[8:0];
      length = entry[18:9];
      pc = start;
      for (int i = 0; i < 4; i++)
        r[i] = payload[64*i +: 64];
      for (int i = 4; i < 8; i++)
        r[i] = '0;

      forever begin
        bit [31:0] word;
        bit [5:0] op;
        int rd;
        int rs1;
        int rs2;
        bit [63:0] a;
        bit [63:0] b;
        bit [63:0] simm;
        bit [8:0] next_pc;
        bit [47:0] address;

        if (10'(9'(pc - start)) >= length) begin
          result.finish = END_OUT_OF_RANGE;
          return result;
        end
        if (result.executed >= exec_limit) begin
          result.finish = END_LIMIT;
          return result;
        end

        word = code[pc];
        op = word[31:26];
        rd = int'(word[25:23]);
        rs1 = int'(word[22:20]);
        rs2 = int'(word[19:17]);
        a = r[rs1];
        b = r[rs2];
        simm = {{47{word[16]}}, word[16:0]};
        next_pc = pc + 9'd1;
        address = 48'(a + simm) & ~48'h7;
        result.executed++;

        case (op)
          OP_END: begin
            result.finish = word[0] ? END_FLAGGED : END_NORMAL;
            return result;
          end
          OP_ADD: r[rd] = a + b;
          OP_SUB: r[rd] = a - b;
          OP_AND: r[rd] = a & b;
          OP_OR: r[rd] = a | b;
          OP_XOR: r[rd] = a ^ b;
          OP_SLL: r[rd] = a << b[5:0];
          OP_SRL: r[rd] = a >> b[5:0];
          OP_SRA: r[rd] = 64'($signed(a) >>> b[5:0]);
          OP_SLT: r[rd] = {63'd0, $signed(a) < $signed(b)};
          OP_SLTU: r[rd] = {63'd0, a < b};
          OP_ADDI: r[rd] = a + simm;
          OP_ANDI: r[rd] = a & simm;
          OP_ORI: r[rd] = a | simm;
          OP_XORI: r[rd] = a ^ simm;
          OP_SLLI: r[rd] = a << word[5:0];
          OP_SRLI: r[rd] = a >> word[5:0];
          OP_SRAI: r[rd] = 64'($signed(a) >>> word[5:0]);
          OP_SHORI: r[rd] = (a << 16) | {48'd0, word[15:0]};
          OP_BEQ: if (a == b) next_pc = pc + simm[8:0];
          OP_BNE: if (a != b) next_pc = pc + simm[8:0];
          OP_BLT: if ($signed(a) < $signed(b)) next_pc = pc + simm[8:0];
          OP_JMP: next_pc = pc + simm[8:0];
          OP_LD: begin
            result.load_address.push_back(address);
            r[rd] = memory.read(address);
          end
          OP_ST: begin
            result.store_address.push_back(address);
            result.store_data.push_back(b);
            memory.write(address, b);
          end
          OP_REPLY: begin
            int base = rs1 & 4;
            result.replies.push_back({r[base+3], r[base+2], r[base+1], r[base]});
          end
          default: begin
            result.executed--;
            result.finish = END_BAD_OPCODE;
            return result;
          end
        endcase
        pc = next_pc;
      end
    endfunction
  endclass

  // replies still due from one message; options hold the outcomes that the
  // documents allow, for example around a table write
  class expected_message;
    int id;
    longint accepted;
    bit [255:0] payload;
    handler_result options[$];
    int received;

    function bit may_take(bit [255:0] data);
      foreach (options[i])
        if (received < options[i].replies.size() && options[i].replies[received] == data)
          return 1;
      return 0;
    endfunction

    function void take(bit [255:0] data);
      handler_result kept[$];
      foreach (options[i])
        if (received < options[i].replies.size() && options[i].replies[received] == data)
          kept.push_back(options[i]);
      options = kept;
      received++;
    endfunction

    function bit may_be_done();
      foreach (options[i])
        if (options[i].replies.size() == received)
          return 1;
      return 0;
    endfunction

    function bit must_be_done();
      foreach (options[i])
        if (options[i].replies.size() != received)
          return 0;
      return 1;
    endfunction
  endclass

  // block-level view: tables, memory and counters, with messages run to
  // completion in arrival order
  class dispatch_model;
    bit [31:0] handler_table[256];
    bit [31:0] microcode[512];
    memory_image memory;
    lane_model lane;
    int exec_limit;
    int unsigned messages;
    int unsigned issued;
    int unsigned replies;
    int unsigned errors;
    int unsigned drops;

    function new();
      memory = new();
      lane = new();
      exec_limit = EXEC_LIMIT_RESET;
      clear_counters();
    endfunction

    function void clear_counters();
      messages = 0;
      issued = 0;
      replies = 0;
      errors = 0;
      drops = 0;
    endfunction

    function bit entry_valid(bit [31:0] entry);
      return entry[31] && entry[18:9] != 0;
    endfunction

    function bit takes_lock(bit [255:0] payload);
      bit [31:0] entry = handler_table[payload[7:0]];
      return entry_valid(entry) && entry[19];
    endfunction

    // result of a message taken now; last is the tlast bit of its beat
    function handler_result accept(bit [255:0] payload, bit last);
      handler_result result;
      bit [31:0] entry = handler_table[payload[7:0]];
      messages++;
      if (!last || !entry_valid(entry)) begin
        result = new();
        result.dropped = 1;
        result.finish = END_NORMAL;
        drops++;
        return result;
      end
      issued++;
      result = lane.run(entry, payload, microcode, memory, exec_limit);
      replies += result.replies.size();
      if (result.error())
        errors++;
      return result;
    endfunction

    // the same message against other tables, with no effect on the model
    function handler_result predict(bit [255:0] payload, bit [31:0] entry, const ref bit [31:0] code[512]);
      memory_image scratch = memory.copy();
      lane_model other = new();
      return other.run(entry, payload, code, scratch, exec_limit);
    endfunction
  endclass

endpackage
