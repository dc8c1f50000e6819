// Scan shift through every chain of the stitched top, with the partitions' own chains inside.
module checks_scan_tb;
  import hau_pkg::*;

  // CHAIN_LENGTH and CHAIN_INVERTED, from the trace of the stitched databases
  `include "chains.svh"

  localparam int EXTRA_CYCLES = 300;

  logic                   clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #5000 clk = ~clk;

  hau_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .intake0_valid (1'b0),
    .intake0_ready (),
    .intake0_data  ('0),
    .intake1_valid (1'b0),
    .intake1_ready (),
    .intake1_data  ('0),
    .req_valid     (),
    .req_ready     (1'b1),
    .req_data      (),
    .fill_valid    (1'b0),
    .fill_id       ('0),
    .fill_data     ('0),
    .fill_credit   (),
    .res_valid     (),
    .res_ready     (1'b1),
    .res_data      ()
  );

  // SHIFT AND COMPARE
  // Each chain gets its own pseudo-random pattern. The bit driven in cycle k must appear at
  // scan_out in cycle k + length, inverted where the chain holds an odd number of inversions.
  initial begin
    automatic int longest = 0;
    automatic int cycles;
    automatic int compared [SCAN_CHAINS];
    automatic int misses [SCAN_CHAINS];
    automatic int failed_chains = 0;
    logic [31:0] state [SCAN_CHAINS];
    logic history [SCAN_CHAINS][$];
    logic expected;

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0A0B) ^ 32'h1;
      compared[chain] = 0;
      misses[chain] = 0;
    end
    cycles = longest + EXTRA_CYCLES;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = history[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if (misses[chain] <= 2)
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        scan_in[chain] = state[chain][0];
        history[chain].push_back(state[chain][0]);
      end
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (misses[chain] != 0 || compared[chain] < EXTRA_CYCLES) begin
        failed_chains++;
        $display("SCAN chain %0d FAIL: length %0d, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain], misses[chain], compared[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits compared on each after its length", SCAN_CHAINS, EXTRA_CYCLES);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, SCAN_CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
