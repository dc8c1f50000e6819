// Reciprocal by a seed table and two Newton-Raphson steps.
module hau_recip
  import hau_pkg::*;
(
  input  logic        clk,
  input  logic        en,
  input  logic [31:0] w,
  output logic [31:0] r,
  output logic        bypass
);

  localparam logic [31:0] TWO = 32'h4000_0000;
  localparam int STEP_LATENCY = 2 * FP_MUL_LATENCY + FP_ADD_LATENCY;

  // SEED TABLE
  // Entry i is 256 * (2 / (1 + (i + 0.5) / 128) - 1) rounded half up, in integer arithmetic.
  function automatic logic [1023:0] seed_table();
    logic [1023:0] entries;
    int numerator;
    int denominator;
    int entry;
    entries = '0;
    for (int index = 0; index < 128; index++) begin
      numerator = 256 * (255 - 2 * index);
      denominator = 257 + 2 * index;
      entry = (2 * numerator + denominator) / (2 * denominator);
      if (entry > 255) begin
        entry = 255;
      end
      entries[8 * index +: 8] = 8'(entry);
    end
    return entries;
  endfunction

  localparam logic [1023:0] SEED_TABLE = seed_table();

  // SEED
  logic [8:0]  seed_exponent;
  logic [7:0]  seed_fraction;
  logic [15:0] seed;
  logic        bypass_input;

  assign seed_exponent = 9'd253 - {1'b0, w[30:23]};
  assign seed_fraction = SEED_TABLE[8 * w[22:16] +: 8];
  assign seed = seed_exponent[8] || seed_exponent == 9'd0 ? 16'd0 : {seed_exponent[7:0], seed_fraction};
  assign bypass_input = w[31] || w[30:23] == 8'd0 || w[30:23] == 8'hFF;

  // SEED REGISTERS
  logic [31:0] w_q;
  logic [15:0] seed_q;
  logic [31:0] y0;

  always_ff @(posedge clk) begin
    if (en) begin
      w_q <= w;
      seed_q <= seed;
    end
  end

  assign y0 = {1'b0, seed_q, 15'd0};

  // OPERAND DELAYS
  // The seed and w wait for the first step, and the first estimate for its own correction.
  logic [31:0] w_delay [STEP_LATENCY];
  logic [15:0] seed_delay [STEP_LATENCY - FP_MUL_LATENCY];
  logic [31:0] y1_delay [STEP_LATENCY - FP_MUL_LATENCY];
  logic        bypass_delay [RECIP_LATENCY];
  logic [31:0] y1;

  always_ff @(posedge clk) begin
    if (en) begin
      w_delay[0] <= w_q;
      for (int stage = 1; stage < STEP_LATENCY; stage++) begin
        w_delay[stage] <= w_delay[stage - 1];
      end

      seed_delay[0] <= seed_q;
      y1_delay[0] <= y1;
      for (int stage = 1; stage < STEP_LATENCY - FP_MUL_LATENCY; stage++) begin
        seed_delay[stage] <= seed_delay[stage - 1];
        y1_delay[stage] <= y1_delay[stage - 1];
      end

      bypass_delay[0] <= bypass_input;
      for (int stage = 1; stage < RECIP_LATENCY; stage++) begin
        bypass_delay[stage] <= bypass_delay[stage - 1];
      end
    end
  end

  // FIRST STEP
  logic [31:0] t1;
  logic [31:0] s1;

  hau_fp_mul u_first_product (
    .clk(clk),
    .en (en),
    .a  (w_q),
    .b  (y0),
    .y  (t1)
  );

  hau_fp_add u_first_difference (
    .clk(clk),
    .en (en),
    .a  (TWO),
    .b  ({~t1[31], t1[30:0]}),
    .y  (s1)
  );

  hau_fp_mul u_first_estimate (
    .clk(clk),
    .en (en),
    .a  ({1'b0, seed_delay[STEP_LATENCY - FP_MUL_LATENCY - 1], 15'd0}),
    .b  (s1),
    .y  (y1)
  );

  // SECOND STEP
  logic [31:0] t2;
  logic [31:0] s2;

  hau_fp_mul u_second_product (
    .clk(clk),
    .en (en),
    .a  (w_delay[STEP_LATENCY - 1]),
    .b  (y1),
    .y  (t2)
  );

  hau_fp_add u_second_difference (
    .clk(clk),
    .en (en),
    .a  (TWO),
    .b  ({~t2[31], t2[30:0]}),
    .y  (s2)
  );

  hau_fp_mul u_second_estimate (
    .clk(clk),
    .en (en),
    .a  (y1_delay[STEP_LATENCY - FP_MUL_LATENCY - 1]),
    .b  (s2),
    .y  (r)
  );

  assign bypass = bypass_delay[RECIP_LATENCY - 1];

endmodule
