module lane_alu (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic        subtract,
  input  logic        select_sum,
  input  logic        select_and,
  input  logic        select_or,
  input  logic        select_xor,
  input  logic        select_shift,
  input  logic        shift_left,
  input  logic        shift_arithmetic,
  input  logic        select_less,
  input  logic        select_less_unsigned,
  input  logic        select_shori,
  output logic [63:0] result,
  output logic [47:0] address,
  output logic        equal,
  output logic        less
);

  logic [63:0] addend;
  logic [63:0] propagate;
  logic [63:0] carry_generate [0:6];
  logic [63:0] carry_propagate [0:6];
  logic [63:0] carry;
  logic [63:0] sum;
  logic        carry_out;
  logic        less_unsigned;

  // adder
  // Kogge-Stone prefix tree with the carry-in folded into bit 0, so that the
  // sum and the compares settle in six prefix levels
  assign addend = b ^ {64{subtract}};
  assign propagate = a ^ addend;
  assign carry_generate[0] = (a & addend) | {63'b0, propagate[0] & subtract};
  assign carry_propagate[0] = {propagate[63:1], 1'b0};

  for (genvar level = 0; level < 6; level++) begin : g_prefix
    localparam int SPAN = 1 << level;
    assign carry_generate[level + 1][SPAN-1:0] = carry_generate[level][SPAN-1:0];
    assign carry_propagate[level + 1][SPAN-1:0] = carry_propagate[level][SPAN-1:0];
    assign carry_generate[level + 1][63:SPAN] = carry_generate[level][63:SPAN]
                                              | (carry_propagate[level][63:SPAN] & carry_generate[level][63-SPAN:0]);
    assign carry_propagate[level + 1][63:SPAN] = carry_propagate[level][63:SPAN] & carry_propagate[level][63-SPAN:0];
  end

  assign carry = {carry_generate[6][62:0], subtract};
  assign sum = propagate ^ carry;
  assign carry_out = carry_generate[6][63];
  assign address = {sum[47:3], 3'b000};

  // compares
  // with subtract set, propagate is all ones exactly when a equals b
  assign equal = &propagate;
  assign less = (a[63] ^ b[63]) ? a[63] : sum[63];
  assign less_unsigned = !carry_out;

  // shifter
  logic [63:0] shift_input;
  logic [63:0] shift_output;
  logic [63:0] shifted;
  logic        shift_fill;

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      shift_input[bit_index] = shift_left ? a[63 - bit_index] : a[bit_index];
    end
  end

  assign shift_fill = shift_arithmetic & a[63];
  assign shift_output = 64'($signed({shift_fill, shift_input}) >>> b[5:0]);

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      shifted[bit_index] = shift_left ? shift_output[63 - bit_index] : shift_output[bit_index];
    end
  end

  // result select, one-hot
  assign result = ({64{select_sum}} & sum)
                | ({64{select_and}} & (a & b))
                | ({64{select_or}} & (a | b))
                | ({64{select_xor}} & propagate)
                | ({64{select_shift}} & shifted)
                | ({64{select_shori}} & {a[47:0], b[15:0]})
                | {63'b0, (select_less & less) | (select_less_unsigned & less_unsigned)};

endmodule
