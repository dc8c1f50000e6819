// Simulation models of the two kit cells that the RTL instantiates, from their Liberty functions.

// clock gate: enable latched while the clock is low
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

// flop with asynchronous set and reset, inverted output; set wins
module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);
  logic state;

  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;
endmodule
