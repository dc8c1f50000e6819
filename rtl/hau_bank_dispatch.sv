// Evaluator start of one bank under finish FIFO credits.
module hau_bank_dispatch
  import hau_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  // completed miss queue entry, the oldest
  input  logic              miss_valid,
  input  logic [511:0]      miss_points,
  input  logic [31:0]       miss_attribute_word,
  input  logic [31:0]       miss_u,
  input  logic [SLOT_W-1:0] miss_slot,
  output logic              miss_pop,
  // ready buffer head
  input  logic              ready_valid,
  input  logic [511:0]      ready_points,
  input  logic [31:0]       ready_attribute_word,
  input  logic [31:0]       ready_u,
  input  logic [SLOT_W-1:0] ready_slot,
  output logic              ready_pop,
  // finish FIFO credit returned by the finish partition
  input  logic              finish_credit_in,
  // evaluator start
  input  logic              start_ready,
  output logic              start_valid,
  output logic [511:0]      start_points,
  output logic [31:0]       start_u,
  output logic [31:0]       start_attribute_word,
  output logic [SLOT_W-1:0] start_slot
);

  localparam int CREDIT_W = $clog2(FINISH_FIFO_DEPTH + 1);

  logic                credit_return_q;
  logic [CREDIT_W-1:0] credits_q;
  logic                start;

  // FINISH CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
      credits_q       <= CREDIT_W'(FINISH_FIFO_DEPTH);
    end else begin
      credit_return_q <= finish_credit_in;
      credits_q       <= credits_q + CREDIT_W'(credit_return_q) - CREDIT_W'(start);
    end
  end

  // START SELECT
  assign start     = start_ready && credits_q != '0 && (miss_valid || ready_valid);
  assign miss_pop  = start && miss_valid;
  assign ready_pop = start && !miss_valid;

  assign start_valid          = start;
  assign start_points         = miss_valid ? miss_points : ready_points;
  assign start_u              = miss_valid ? miss_u : ready_u;
  assign start_attribute_word = miss_valid ? miss_attribute_word : ready_attribute_word;
  assign start_slot           = miss_valid ? miss_slot : ready_slot;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits_q <= CREDIT_W'(FINISH_FIFO_DEPTH))
    else $error("more finish credits returned than granted");

endmodule
