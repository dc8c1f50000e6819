// One pipelined lerp lane: d = b - a, then a + u * d.
module hau_lerp_lane
  import hau_pkg::*;
(
  input  logic        clk,
  input  logic        en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] u,   // taken FP_ADD_LATENCY cycles after a and b
  output logic [31:0] d,   // 2 + FP_ADD_LATENCY cycles after a and b
  output logic [31:0] r    // 1 + 2 * FP_ADD_LATENCY + FP_MUL_LATENCY cycles after a and b
);

  localparam int A_DELAY = FP_ADD_LATENCY + FP_MUL_LATENCY;

  // OPERAND REGISTERS
  logic [31:0] a_q;
  logic [31:0] b_q;

  always_ff @(posedge clk) begin
    if (en) begin
      a_q <= a;
      b_q <= b;
    end
  end

  // DIFFERENCE
  logic [31:0] difference;

  hau_fp_add u_difference (
    .clk(clk),
    .en (en),
    .a  (b_q),
    .b  ({~a_q[31], a_q[30:0]}),
    .y  (difference)
  );

  // The difference is registered once more for the tangent, which the evaluator holds for a
  // whole period.
  always_ff @(posedge clk) begin
    if (en) begin
      d <= difference;
    end
  end

  // PRODUCT
  logic [31:0] u_q;
  logic [31:0] product;

  always_ff @(posedge clk) begin
    if (en) begin
      u_q <= u;
    end
  end

  hau_fp_mul u_product (
    .clk(clk),
    .en (en),
    .a  (u_q),
    .b  (difference),
    .y  (product)
  );

  // SUM
  logic [31:0] a_delay [A_DELAY];

  always_ff @(posedge clk) begin
    if (en) begin
      a_delay[0] <= a_q;
      for (int stage = 1; stage < A_DELAY; stage++) begin
        a_delay[stage] <= a_delay[stage - 1];
      end
    end
  end

  hau_fp_add u_sum (
    .clk(clk),
    .en (en),
    .a  (a_delay[A_DELAY - 1]),
    .b  (product),
    .y  (r)
  );

endmodule
