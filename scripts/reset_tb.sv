// Four-state check that no control output of the top or its partitions is unknown after reset.
module checks_reset_tb;
  import hau_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   intake0_ready;
  logic                   intake1_ready;
  logic                   req_valid;
  logic [REQ_W-1:0]       req_data;
  logic                   fill_credit;
  logic                   res_valid;
  logic [RESULT_W-1:0]    res_data;

  always #340 clk = ~clk;

  hau_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .intake0_valid (1'b0),
    .intake0_ready (intake0_ready),
    .intake0_data  ('0),
    .intake1_valid (1'b0),
    .intake1_ready (intake1_ready),
    .intake1_data  ('0),
    .req_valid     (req_valid),
    .req_ready     (1'b1),
    .req_data      (req_data),
    .fill_valid    (1'b0),
    .fill_id       ('0),
    .fill_data     ('0),
    .fill_credit   (fill_credit),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data)
  );

  // CONTROL OUTPUTS
  // Top ports, then per partition its credits and the valid bit of every bus it drives.
  function automatic string unknown_controls();
    string found = "";
    if ($isunknown(intake0_ready)) found = {found, " intake0_ready"};
    if ($isunknown(intake1_ready)) found = {found, " intake1_ready"};
    if ($isunknown(req_valid)) found = {found, " req_valid"};
    if ($isunknown(fill_credit)) found = {found, " fill_credit"};
    if ($isunknown(res_valid)) found = {found, " res_valid"};
    if ($isunknown(dut.u_finish.rescr_out)) found = {found, " u_finish.rescr_out"};
    if ($isunknown(dut.u_finish.rel_out[0])) found = {found, " u_finish.rel_out[0]"};
    if ($isunknown(dut.u_finish.res_valid)) found = {found, " u_finish.res_valid"};
    found = {found, bank_controls("u_bank0", dut.u_bank0.hitcr_w_out, dut.u_bank0.rescr_w_out, dut.u_bank0.reqcr_s_out,
                                  {dut.u_bank0.hit_e_out[0], dut.u_bank0.park_e_out[0], dut.u_bank0.res_e_own_out[0],
                                   dut.u_bank0.res_e_fwd_out[0], dut.u_bank0.fill_s_out[0], dut.u_bank0.req_n_own_out[0],
                                   dut.u_bank0.req_n_fwd_out[0], dut.u_bank0.rel_w_out[0]})};
    found = {found, bank_controls("u_bank1", dut.u_bank1.hitcr_w_out, dut.u_bank1.rescr_w_out, dut.u_bank1.reqcr_s_out,
                                  {dut.u_bank1.hit_e_out[0], dut.u_bank1.park_e_out[0], dut.u_bank1.res_e_own_out[0],
                                   dut.u_bank1.res_e_fwd_out[0], dut.u_bank1.fill_s_out[0], dut.u_bank1.req_n_own_out[0],
                                   dut.u_bank1.req_n_fwd_out[0], dut.u_bank1.rel_w_out[0]})};
    found = {found, bank_controls("u_bank2", dut.u_bank2.hitcr_w_out, dut.u_bank2.rescr_w_out, dut.u_bank2.reqcr_s_out,
                                  {dut.u_bank2.hit_e_out[0], dut.u_bank2.park_e_out[0], dut.u_bank2.res_e_own_out[0],
                                   dut.u_bank2.res_e_fwd_out[0], dut.u_bank2.fill_s_out[0], dut.u_bank2.req_n_own_out[0],
                                   dut.u_bank2.req_n_fwd_out[0], dut.u_bank2.rel_w_out[0]})};
    found = {found, bank_controls("u_bank3", dut.u_bank3.hitcr_w_out, dut.u_bank3.rescr_w_out, dut.u_bank3.reqcr_s_out,
                                  {dut.u_bank3.hit_e_out[0], dut.u_bank3.park_e_out[0], dut.u_bank3.res_e_own_out[0],
                                   dut.u_bank3.res_e_fwd_out[0], dut.u_bank3.fill_s_out[0], dut.u_bank3.req_n_own_out[0],
                                   dut.u_bank3.req_n_fwd_out[0], dut.u_bank3.rel_w_out[0]})};
    return found;
  endfunction

  function automatic string bank_controls(string name, logic [1:0] hit_credit, logic result_credit,
                                          logic request_credit, logic [7:0] valids);
    string found = "";
    string bus_names [8] = '{"hit_e_out", "park_e_out", "res_e_own_out", "res_e_fwd_out",
                             "fill_s_out", "req_n_own_out", "req_n_fwd_out", "rel_w_out"};
    if ($isunknown(hit_credit)) found = {found, " ", name, ".hitcr_w_out"};
    if ($isunknown(result_credit)) found = {found, " ", name, ".rescr_w_out"};
    if ($isunknown(request_credit)) found = {found, " ", name, ".reqcr_s_out"};
    for (int bus = 0; bus < 8; bus++)
      if ($isunknown(valids[7 - bus])) found = {found, " ", name, ".", bus_names[bus], "[0]"};
    return found;
  endfunction

  // RESET, THEN IDLE PORTS
  // Outputs are sampled at the falling edge, half a cycle after the registers change.
  initial begin
    automatic int misses = 0;
    automatic logic opened = 1'b0;
    string found;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      found = unknown_controls();
      opened |= intake0_ready === 1'b1 && intake1_ready === 1'b1;
      if (found != "") begin
        misses++;
        if (misses <= 10)
          $display("UNKNOWN cycle %0d after reset:%s", cycle, found);
      end
    end
    // A design held in reset would pass on its low outputs alone.
    if (!opened) begin
      $display("FOURSTATE FAIL: the intake never became ready, so the logic did not leave reset");
      $error("intake never ready");
    end else if (misses == 0) begin
      $display("FOURSTATE PASS: every control output known for %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("FOURSTATE FAIL: unknown control outputs in %0d of %0d cycles", misses, CHECK_CYCLES);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
