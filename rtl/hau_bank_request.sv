// Line request register of one bank, with the cache bases and request credits.
module hau_bank_request
  import hau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             bank_id,
  // configuration
  input  logic                   segment_base_write,
  input  logic                   attribute_base_write,
  input  logic [LINE_ADDR_W-1:0] base,
  // request from the MSHRs
  input  logic                   request_valid,
  input  logic                   request_kind,
  input  logic [1:0]             request_mshr,
  input  logic [31:0]            request_line_id,    // full seg_id, or strand_id zero-extended
  output logic                   request_accept,
  // request FIFO credit from the north strip
  input  logic                   credit_in,
  output logic [REQBUS_W-1:0]    request_bus
);

  localparam int CREDIT_W = $clog2(REQ_FIFO_DEPTH + 1);

  logic [LINE_ADDR_W-1:0] segment_base_q;
  logic [LINE_ADDR_W-1:0] attribute_base_q;
  logic                   credit_return_q;
  logic [CREDIT_W-1:0]    credits_q;
  logic [LINE_ADDR_W-1:0] line_address;
  logic                   request_clk;
  logic                   bus_valid_q;
  logic [REQ_W-1:0]       bus_data_q;

  // BASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_base_q   <= '0;
      attribute_base_q <= '0;
    end else begin
      if (segment_base_write) begin
        segment_base_q <= base;
      end
      if (attribute_base_write) begin
        attribute_base_q <= base;
      end
    end
  end

  // REQUEST CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
      credits_q       <= CREDIT_W'(REQ_FIFO_DEPTH);
    end else begin
      credit_return_q <= credit_in;
      credits_q       <= credits_q + CREDIT_W'(credit_return_q) - CREDIT_W'(request_accept);
    end
  end

  assign request_accept = request_valid && credits_q != '0;

  // REQUEST REGISTER
  assign line_address = (request_kind == KIND_ATTR ? attribute_base_q : segment_base_q) + LINE_ADDR_W'(request_line_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= request_accept;
    end
  end

  hau_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_accept),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bus_data_q <= {bank_id, request_kind, request_mshr, line_address};
  end

  assign request_bus = {bus_data_q, bus_valid_q};

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits_q <= CREDIT_W'(REQ_FIFO_DEPTH))
    else $error("more request credits returned than granted");

endmodule
