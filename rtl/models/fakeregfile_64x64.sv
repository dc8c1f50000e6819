// Behavioural model of the kit's 64x64 two-clock register file macro.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  // PIN POLARITY
  // The Liberty times wen_in, wmask_in, waddr_in and wdata_in to the rising edge of wclk and
  // ren_in and raddr_in to the rising edge of rclk, and launches rdata_out from the rising edge
  // of rclk, but it gives no function or polarity for any pin. We take wen_in and ren_in as
  // active high and wmask_in as a write enable per bit, active high, as in the kit's other
  // memory models. rdata_out changes only on a read and holds while ren_in is low. A read of
  // the word written on the same edge returns the old word.
  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
