// Binary32 adder in three stages with flush to zero and round to nearest even.
module hau_fp_add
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

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign infinite_a = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign infinite_b = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign nan_a = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign nan_b = b[30:23] == 8'hFF && b[22:0] != 23'd0;

  // SPECIAL RESULTS
  logic        special;
  logic [31:0] special_result;

  always_comb begin
    special = 1'b1;
    special_result = CANONICAL_NAN;
    if (nan_a || nan_b) begin
      special_result = CANONICAL_NAN;
    end else if (infinite_a && infinite_b && a[31] != b[31]) begin
      special_result = CANONICAL_NAN;
    end else if (infinite_a) begin
      special_result = a;
    end else if (infinite_b) begin
      special_result = b;
    end else if (zero_a && zero_b) begin
      special_result = {a[31] & b[31], 31'd0};
    end else begin
      special = 1'b0;
    end
  end

  // ORDER BY MAGNITUDE
  // A flushed operand keeps its place in the order but contributes a zero significand.
  logic        swap;
  logic [31:0] larger;
  logic [22:0] smaller_fraction;
  logic        smaller_zero;

  assign swap = b[30:0] > a[30:0];
  assign larger = swap ? b : a;
  assign smaller_fraction = swap ? a[22:0] : b[22:0];
  assign smaller_zero = swap ? zero_a : zero_b;

  // SHIFT AMOUNT
  // Equal exponents shift by zero whichever operand is smaller, so the exponents alone decide.
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] shift;
  logic [4:0] shift_limited;

  assign difference_ab = a[30:23] - b[30:23];
  assign difference_ba = b[30:23] - a[30:23];
  assign shift = b[30:23] > a[30:23] ? difference_ba : difference_ab;
  assign shift_limited = shift > 8'd31 ? 5'd31 : shift[4:0];

  // TRAILING ZEROS
  logic [4:0] trailing_zeros_a;
  logic [4:0] trailing_zeros_b;
  logic [4:0] trailing_zeros_smaller;

  always_comb begin
    trailing_zeros_a = 5'd23;
    trailing_zeros_b = 5'd23;
    for (int position = 22; position >= 0; position--) begin
      if (a[position]) begin
        trailing_zeros_a = 5'(position);
      end
      if (b[position]) begin
        trailing_zeros_b = 5'(position);
      end
    end
  end

  assign trailing_zeros_smaller = swap ? trailing_zeros_a : trailing_zeros_b;

  // ALIGNMENT
  // The aligned significand carries guard and round bits, and its lowest bit is set when any bit
  // at or below it is set, which is enough for a correctly rounded sum or difference. That bit
  // comes from the trailing zero count, to keep the OR of the shifted bits off the shifter.
  logic [23:0] smaller_significand;
  logic [25:0] shifted;
  logic        sticky;
  logic [26:0] aligned;

  assign smaller_significand = smaller_zero ? 24'd0 : {1'b1, smaller_fraction};
  assign shifted = {smaller_significand, 2'b00} >> shift_limited;
  assign sticky = !smaller_zero && {1'b0, shift} >= {4'd0, trailing_zeros_smaller} + 9'd3;
  assign aligned = {shifted, sticky};

  // STAGE 1 REGISTERS
  logic        special_q;
  logic [31:0] special_result_q;
  logic        sign_q;
  logic        subtract_q;
  logic [7:0]  exponent_q;
  logic [23:0] larger_significand_q;
  logic [26:0] aligned_q;

  always_ff @(posedge clk) begin
    if (en) begin
      special_q <= special;
      special_result_q <= special_result;
      sign_q <= larger[31];
      subtract_q <= a[31] != b[31];
      exponent_q <= larger[30:23];
      larger_significand_q <= {1'b1, larger[22:0]};
      aligned_q <= aligned;
    end
  end

  // SUM
  logic [27:0] total;

  assign total = subtract_q ? {1'b0, larger_significand_q, 3'd0} - {1'b0, aligned_q}
                            : {1'b0, larger_significand_q, 3'd0} + {1'b0, aligned_q};

  // STAGE 2 REGISTERS
  logic        special_qq;
  logic [31:0] special_result_qq;
  logic        sign_qq;
  logic [7:0]  exponent_qq;
  logic [27:0] total_qq;

  always_ff @(posedge clk) begin
    if (en) begin
      special_qq <= special_q;
      special_result_qq <= special_result_q;
      sign_qq <= sign_q;
      exponent_qq <= exponent_q;
      total_qq <= total;
    end
  end

  // NEAR NORMALIZATION
  // A carry or at most one leading zero: a one-place shift, then rounding.
  logic [26:0] near;
  logic [9:0]  exponent_near;
  logic        round_up;
  logic        round_carry;
  logic [22:0] fraction_incremented;
  logic [22:0] fraction_near;
  logic [9:0]  exponent_near_rounded;

  always_comb begin
    if (total_qq[27]) begin
      near = {total_qq[27:2], total_qq[1] | total_qq[0]};
      exponent_near = {2'b00, exponent_qq} + 10'd1;
    end else if (total_qq[26]) begin
      near = total_qq[26:0];
      exponent_near = {2'b00, exponent_qq};
    end else begin
      near = {total_qq[25:0], 1'b0};
      exponent_near = {2'b00, exponent_qq} - 10'd1;
    end
  end

  assign round_up = near[2] & (near[3] | near[1] | near[0]);
  assign round_carry = round_up & (&near[26:3]);
  assign fraction_incremented = near[25:3] + 23'd1;
  assign fraction_near = round_up ? fraction_incremented : near[25:3];
  assign exponent_near_rounded = exponent_near + {9'd0, round_carry};

  // CANCELLATION
  // Two or more leading zeros need exponents within one of each other, so the difference is
  // exact and is only shifted.
  logic        cancel;
  logic [4:0]  leading_zeros;
  logic [26:0] far;
  logic [9:0]  exponent_far;

  assign cancel = total_qq[27:25] == 3'b000;

  always_comb begin
    leading_zeros = 5'd27;
    for (int position = 0; position < 27; position++) begin
      if (total_qq[position]) begin
        leading_zeros = 5'(26 - position);
      end
    end
  end

  assign far = total_qq[26:0] << leading_zeros;
  assign exponent_far = {2'b00, exponent_qq} - {5'd0, leading_zeros};

  // RESULT
  logic [9:0]  exponent_result;
  logic [22:0] fraction_result;
  logic [31:0] result;

  assign exponent_result = cancel ? exponent_far : exponent_near_rounded;
  assign fraction_result = cancel ? far[25:3] : fraction_near;

  always_comb begin
    if (special_qq) begin
      result = special_result_qq;
    end else if (total_qq == 28'd0) begin
      result = 32'd0;
    end else if (exponent_result[9] || exponent_result == 10'd0) begin
      result = {sign_qq, 31'd0};
    end else if (exponent_result >= 10'd255) begin
      result = {sign_qq, 8'hFF, 23'd0};
    end else begin
      result = {sign_qq, exponent_result[7:0], fraction_result};
    end
  end

  // STAGE 3 REGISTER
  always_ff @(posedge clk) begin
    if (en) begin
      y <= result;
    end
  end

endmodule
