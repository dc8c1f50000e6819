// Binary32 multiplier in three stages with flush to zero and round to nearest even.
module hau_fp_mul
  import hau_pkg::*;
(
  input  logic        clk,
  input  logic        en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // OPERAND CLASSES
  logic zero_a;
  logic zero_b;
  logic infinite_a;
  logic infinite_b;
  logic nan_a;
  logic nan_b;
  logic sign;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign infinite_a = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign infinite_b = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign nan_a = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign nan_b = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign sign = a[31] ^ b[31];

  // SPECIAL RESULTS
  logic        special;
  logic [31:0] special_result;

  always_comb begin
    special = 1'b1;
    special_result = CANONICAL_NAN;
    if (nan_a || nan_b) begin
      special_result = CANONICAL_NAN;
    end else if ((infinite_a && zero_b) || (zero_a && infinite_b)) begin
      special_result = CANONICAL_NAN;
    end else if (infinite_a || infinite_b) begin
      special_result = {sign, 8'hFF, 23'd0};
    end else if (zero_a || zero_b) begin
      special_result = {sign, 31'd0};
    end else begin
      special = 1'b0;
    end
  end

  // PARTIAL PRODUCTS
  // Stage 1 forms six rows of four bits of b each, as sums of plain AND terms, so that a row
  // needs no Booth recoding and two levels of full adders before its carry chain.
  localparam int ROWS = 6;
  localparam int ROW_BITS = 4;
  localparam int ROW_W = 24 + ROW_BITS;

  logic [23:0]      significand_a;
  logic [23:0]      significand_b;
  logic [ROW_W-1:0] partial [ROWS];
  logic [9:0]       exponent_sum;

  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};
  assign exponent_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      partial[row] = '0;
      for (int bit_index = 0; bit_index < ROW_BITS; bit_index++) begin
        partial[row] = partial[row] + (ROW_W'(significand_a & {24{significand_b[ROW_BITS * row + bit_index]}}) << bit_index);
      end
    end
  end

  // STAGE 1 REGISTERS
  logic             special_q;
  logic [31:0]      special_result_q;
  logic             sign_q;
  logic [9:0]       exponent_q;
  logic [ROW_W-1:0] partial_q [ROWS];

  always_ff @(posedge clk) begin
    if (en) begin
      special_q <= special;
      special_result_q <= special_result;
      sign_q <= sign;
      exponent_q <= exponent_sum;
      partial_q <= partial;
    end
  end

  // CARRY-SAVE TREE
  // Full adders take the rows three at a time, 6, 4, 3 and then 2 rows.
  localparam int TREE_LEVELS = 3;

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  logic [47:0] tree [TREE_LEVELS + 1][ROWS];

  always_comb begin
    for (int level = 0; level <= TREE_LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = 48'd0;
      end
    end

    for (int row = 0; row < ROWS; row++) begin
      tree[0][row] = 48'(partial_q[row]) << (ROW_BITS * row);
    end

    for (int level = 0; level < TREE_LEVELS; level++) begin
      for (int group = 0; group < ROWS / 3; group++) begin
        if (3 * group + 2 < rows_at(level)) begin
          tree[level + 1][2 * group] = tree[level][3 * group] ^ tree[level][3 * group + 1] ^ tree[level][3 * group + 2];
          tree[level + 1][2 * group + 1] = ((tree[level][3 * group] & tree[level][3 * group + 1])
                                            | (tree[level][3 * group] & tree[level][3 * group + 2])
                                            | (tree[level][3 * group + 1] & tree[level][3 * group + 2])) << 1;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * (rows_at(level) / 3) && row < rows_at(level)) begin
          tree[level + 1][row - rows_at(level) / 3] = tree[level][row];
        end
      end
    end
  end

  // SPLIT SUM
  // The low 22 bits of the two words give the sticky bit and the carry into bit 22. The high 26
  // bits are added for both values of that carry, and stage 3 picks one, so the carry select
  // is moved out of stage 2.
  logic [47:0] sum_word;
  logic [47:0] carry_word;
  logic [22:0] low_sum;
  logic [21:0] low_zero;
  logic [25:0] high_sum;
  logic [26:0] high_sum_carry_in;
  logic [25:0] high_sum_plus_one;

  assign sum_word = tree[TREE_LEVELS][0];
  assign carry_word = tree[TREE_LEVELS][1];
  assign low_sum = {1'b0, sum_word[21:0]} + {1'b0, carry_word[21:0]};
  assign high_sum = sum_word[47:22] + carry_word[47:22];

  // The carry-in of one enters as a generate in an extra low bit, so that synthesis builds one
  // adder here and not an adder followed by an increment.
  assign high_sum_carry_in = {sum_word[47:22], 1'b1} + {carry_word[47:22], 1'b1};
  assign high_sum_plus_one = high_sum_carry_in[26:1];

  // The low sum is zero exactly when each bit of sum ^ carry equals the carry that sum | carry
  // of the bit below brings in, a test with no carry chain.
  assign low_zero = (sum_word[21:0] ^ carry_word[21:0]) ~^ {sum_word[20:0] | carry_word[20:0], 1'b0};

  // STAGE 2 REGISTERS
  logic        special_qq;
  logic [31:0] special_result_qq;
  logic        sign_qq;
  logic [9:0]  exponent_qq;
  logic [25:0] high_qq;
  logic [25:0] high_plus_one_qq;
  logic        low_carry_qq;
  logic        sticky_qq;

  always_ff @(posedge clk) begin
    if (en) begin
      special_qq <= special_q;
      special_result_qq <= special_result_q;
      sign_qq <= sign_q;
      exponent_qq <= exponent_q;
      high_qq <= high_sum;
      high_plus_one_qq <= high_sum_plus_one;
      low_carry_qq <= low_sum[22];
      sticky_qq <= !(&low_zero);
    end
  end

  // PRODUCT
  // Bits 47:22 of the significand product.
  logic [25:0] product_high;

  assign product_high = low_carry_qq ? high_plus_one_qq : high_qq;

  // NORMALIZE
  // The product of two significands lies in [1, 4), so at most one right shift is needed.
  logic        high;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;

  assign high = product_high[25];
  assign mantissa = high ? product_high[25:2] : product_high[24:1];
  assign guard = high ? product_high[1] : product_high[0];
  assign sticky = high ? product_high[0] | sticky_qq : sticky_qq;

  // ROUND
  logic        round_up;
  logic        round_carry;
  logic [22:0] fraction_incremented;
  logic [22:0] fraction;
  logic [9:0]  exponent_rounded;

  assign round_up = guard & (sticky | mantissa[0]);
  assign round_carry = round_up & (&mantissa);
  assign fraction_incremented = mantissa[22:0] + 23'd1;
  assign fraction = round_up ? fraction_incremented : mantissa[22:0];
  assign exponent_rounded = exponent_qq + {9'd0, high} + {9'd0, round_carry};

  // RESULT
  logic [31:0] result;

  always_comb begin
    if (special_qq) begin
      result = special_result_qq;
    end else if (exponent_rounded[9] || exponent_rounded == 10'd0) begin
      result = {sign_qq, 31'd0};
    end else if (exponent_rounded >= 10'd255) begin
      result = {sign_qq, 8'hFF, 23'd0};
    end else begin
      result = {sign_qq, exponent_rounded[7:0], fraction};
    end
  end

  // STAGE 3 REGISTER
  always_ff @(posedge clk) begin
    if (en) begin
      y <= result;
    end
  end

endmodule
