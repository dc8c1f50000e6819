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
  // The significand product is split into four rows of six bits of b and summed in the next
  // stage, so that each half of the multiplication fits a stage.
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [29:0] partial [4];
  logic [9:0]  exponent_sum;

  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};
  assign exponent_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      partial[row] = significand_a * significand_b[6 * row +: 6];
    end
  end

  // STAGE 1 REGISTERS
  logic        special_q;
  logic [31:0] special_result_q;
  logic        sign_q;
  logic [9:0]  exponent_q;
  logic [29:0] partial_q [4];

  always_ff @(posedge clk) begin
    if (en) begin
      special_q <= special;
      special_result_q <= special_result;
      sign_q <= sign;
      exponent_q <= exponent_sum;
      partial_q <= partial;
    end
  end

  // PRODUCT
  // Only the sticky bit is kept of the lowest 22 bits.
  logic [47:0] product;

  assign product = {18'd0, partial_q[0]} + {12'd0, partial_q[1], 6'd0} + {6'd0, partial_q[2], 12'd0} + {partial_q[3], 18'd0};

  // STAGE 2 REGISTERS
  logic        special_qq;
  logic [31:0] special_result_qq;
  logic        sign_qq;
  logic [9:0]  exponent_qq;
  logic [25:0] product_qq;
  logic        sticky_qq;

  always_ff @(posedge clk) begin
    if (en) begin
      special_qq <= special_q;
      special_result_qq <= special_result_q;
      sign_qq <= sign_q;
      exponent_qq <= exponent_q;
      product_qq <= product[47:22];
      sticky_qq <= |product[21:0];
    end
  end

  // NORMALIZE
  // The product of two significands lies in [1, 4), so at most one right shift is needed.
  logic        high;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;

  assign high = product_qq[25];
  assign mantissa = high ? product_qq[25:2] : product_qq[24:1];
  assign guard = high ? product_qq[1] : product_qq[0];
  assign sticky = high ? product_qq[0] | sticky_qq : sticky_qq;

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
