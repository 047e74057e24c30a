package amdu_pkg;

  localparam int TILES = 8;
  localparam int LANES = 4;
  localparam int QUEUE_DEPTH = 64;
  localparam int DRAIN_CYCLES = 256;
  localparam int LOCK_ENTRIES = 256;
  localparam int TEST_RESET_CYCLES = 16;

  // opcodes
  localparam logic [5:0] OP_END = 6'h00;
  localparam logic [5:0] OP_ADD = 6'h01;
  localparam logic [5:0] OP_SUB = 6'h02;
  localparam logic [5:0] OP_AND = 6'h03;
  localparam logic [5:0] OP_OR = 6'h04;
  localparam logic [5:0] OP_XOR = 6'h05;
  localparam logic [5:0] OP_SLL = 6'h06;
  localparam logic [5:0] OP_SRL = 6'h07;
  localparam logic [5:0] OP_SRA = 6'h08;
  localparam logic [5:0] OP_SLT = 6'h09;
  localparam logic [5:0] OP_SLTU = 6'h0a;
  localparam logic [5:0] OP_ADDI = 6'h0b;
  localparam logic [5:0] OP_ANDI = 6'h0c;
  localparam logic [5:0] OP_ORI = 6'h0d;
  localparam logic [5:0] OP_XORI = 6'h0e;
  localparam logic [5:0] OP_SLLI = 6'h0f;
  localparam logic [5:0] OP_SRLI = 6'h10;
  localparam logic [5:0] OP_SRAI = 6'h11;
  localparam logic [5:0] OP_SHORI = 6'h12;
  localparam logic [5:0] OP_BEQ = 6'h18;
  localparam logic [5:0] OP_BNE = 6'h19;
  localparam logic [5:0] OP_BLT = 6'h1a;
  localparam logic [5:0] OP_JMP = 6'h1b;
  localparam logic [5:0] OP_LD = 6'h20;
  localparam logic [5:0] OP_ST = 6'h21;
  localparam logic [5:0] OP_REPLY = 6'h28;

  // handler table entry fields
  localparam int HT_START_LSB = 0;
  localparam int HT_LENGTH_LSB = 9;
  localparam int HT_LOCK_BIT = 19;
  localparam int HT_VALID_BIT = 31;

  // message word 0 fields
  localparam int MSG_HANDLER_LSB = 0;
  localparam int MSG_LOCK_ADDR_LSB = 16;

  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] index;
    logic [23:0] tag;
  } lock_key_t;

  // one-to-one: the tag holds every bit that is folded into bank and index
  function automatic lock_key_t lock_hash(input logic [33:0] address);
    lock_key_t key;
    key.tag = address[33:10];
    key.index = address[9:2] ^ address[17:10] ^ address[25:18];
    key.bank = address[1:0] ^ address[11:10] ^ address[27:26];
    return key;
  endfunction

endpackage
