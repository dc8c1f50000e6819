// Reset synchronizer, stretch counter and reset pipeline of the top level.
module hau_top_reset
  import hau_pkg::*;
(
  input  logic clk,
  input  logic rst_n,              // pin, asynchronous
  output logic partition_rst_n,    // stage 2, to every partition
  output logic logic_rst_n,        // stage 4, the top's own registers
  output logic port_en,            // low while any level is in reset
  output logic port_en_next        // D of port_en, for port registers that fold it in
);

  localparam int STRETCH_W = $clog2(RESET_STRETCH + 1);

  logic                 sync_rst_n;
  logic [STRETCH_W-1:0] stretch_count;
  logic                 stretch_done;
  logic [RESET_DEPTH-1:0] reset_stage;   // bit 0 is stage 1
  logic                 port_en_q;

  // SYNCHRONIZER
  hau_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (sync_rst_n)
  );

  // STRETCH
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      stretch_count <= '0;
    end else if (!stretch_done) begin
      stretch_count <= stretch_count + 1'b1;
    end
  end

  assign stretch_done = stretch_count == STRETCH_W'(RESET_STRETCH);

  // PIPELINE
  // The stages carry no reset of their own, so assertion and release travel the same
  // number of edges and every level enters and leaves reset together.
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[RESET_DEPTH-2:0], stretch_done};
  end

  assign partition_rst_n = reset_stage[1];
  assign logic_rst_n = reset_stage[RESET_DEPTH-1];

  // PORT ENABLE
  // A reset pulse shorter than the pipeline leaves stage 4 high for a few edges after the
  // synchronizer has released, so the stretch and every stage are checked as well.
  assign port_en_next = sync_rst_n & stretch_done & (&reset_stage);

  always_ff @(posedge clk) begin
    port_en_q <= port_en_next;
  end

  assign port_en = port_en_q;

endmodule
