// One register stage of a feedthrough bus whose bit 0 is its valid bit.
module hau_bank_station #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  logic             valid_q;
  logic [WIDTH-1:1] payload_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= bus_in[0];
    end
  end

  // The payload loads on every edge with no gate or enable, because its load condition is the valid
  // bit straight from the pin, too late for a gate enable. Nothing reads the payload of an empty cycle.
  always_ff @(posedge clk) begin
    payload_q <= bus_in[WIDTH-1:1];
  end

  assign bus_out = {payload_q, valid_q};

endmodule
