// One register stage of a feedthrough bus whose bit 0 is its valid bit.
module hau_bank_station #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  logic             valid_q;
  logic [WIDTH-1:1] payload_q;
  logic             payload_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= bus_in[0];
    end
  end

  hau_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (bus_in[0]),
    .test_enable (scan_en),
    .gclk        (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_q <= bus_in[WIDTH-1:1];
  end

  assign bus_out = {payload_q, valid_q};

endmodule
