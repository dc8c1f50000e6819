// Reset synchronizer: asynchronous assertion, synchronous release.
module hau_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic first_reset;  // high while the first stage holds reset

  // The kit flop only has an inverting output. The first stage is forced to QN = 1 through
  // RESETN, the second to QN = 0 through SETN, so the chain needs no inverter.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (first_reset)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (first_reset),
    .RESETN (1'b1),
    .SETN   (rst_n_async),
    .QN     (rst_n_sync)
  );

endmodule
