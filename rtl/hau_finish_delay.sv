// Register chain that carries a field from one pipeline stage to a later one.
module hau_finish_delay #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1,               // stages of the pipeline, numbered from 1
  parameter int FROM   = 1,
  parameter int TO     = 1
) (
  input  logic [STAGES:1]  stage_clk,     // gated clock of each stage
  input  logic [WIDTH-1:0] in,            // the field in stage FROM
  output logic [WIDTH-1:0] out            // the same field in stage TO
);

  // STORED POLARITY
  // Each register holds the complement of the one before it. The kit's flip-flop has only an
  // inverted output, so a chain that alternates needs no inverter between its registers and at
  // most one at its end. Register k of the chain (stage FROM + k) holds ~in for odd k.
  logic [WIDTH-1:0] value [FROM:TO];      // value[stage] is the field, or its complement

  assign value[FROM] = in;

  for (genvar stage = FROM + 1; stage <= TO; stage++) begin : step
    logic [WIDTH-1:0] value_q;

    always_ff @(posedge stage_clk[stage]) begin
      value_q <= ~value[stage-1];
    end

    assign value[stage] = value_q;
  end

  assign out = (TO - FROM) % 2 ? ~value[TO] : value[TO];

endmodule
