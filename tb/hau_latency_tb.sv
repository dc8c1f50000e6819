module hau_latency_tb;
  import hau_pkg::*;
  import hau_tb_pkg::*;

  localparam int HIT_LIMIT    = 4;
  localparam int FILL_LIMIT   = 5;
  localparam int RESULT_LIMIT = 4;

  // DUT PORTS
  logic                   clk;
  logic                   rst_n;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   intake0_valid;
  logic                   intake0_ready;
  logic [INTAKE_W-1:0]    intake0_data;
  logic                   intake1_valid;
  logic                   intake1_ready;
  logic [INTAKE_W-1:0]    intake1_data;
  logic                   req_valid;
  logic                   req_ready;
  logic [REQ_W-1:0]       req_data;
  logic                   fill_valid;
  logic [FILL_ID_W-1:0]   fill_id;
  logic [FILL_DATA_W-1:0] fill_data;
  logic                   fill_credit;
  logic                   res_valid;
  logic                   res_ready;
  logic [RESULT_W-1:0]    res_data;

  hau_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .intake0_valid (intake0_valid),
    .intake0_ready (intake0_ready),
    .intake0_data  (intake0_data),
    .intake1_valid (intake1_valid),
    .intake1_ready (intake1_ready),
    .intake1_data  (intake1_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

  // TRAFFIC
  // Records go in one at a time with long gaps and fills come back quickly, so no path waits
  // for a credit or a slot and every latency below is the fixed one.
  logic   intake_enable;
  int     phase_limit;
  int     next_record;
  logic   intake_idle;
  int     l1_credits;
  int     l1_pending;
  int     l1_requests;
  int     l1_fills;
  longint last_result_cycle;

  hau_tb_intake u_intake (
    .enable             (intake_enable),
    .phase_limit        (phase_limit),
    .gap_percent        (92),
    .pair_percent       (0),
    .lone_lane1_percent (20),
    .intake0_valid      (intake0_valid),
    .intake0_ready      (intake0_ready),
    .intake0_data       (intake0_data),
    .intake1_valid      (intake1_valid),
    .intake1_ready      (intake1_ready),
    .intake1_data       (intake1_data),
    .next_record        (next_record),
    .idle               (intake_idle)
  );

  hau_tb_l1 u_l1 (
    .rst_n         (rst_n),
    .ready_percent (100),
    .delay_min     (2),
    .delay_max     (6),
    .stray_fills   (1'b0),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .credits       (l1_credits),
    .pending       (l1_pending),
    .requests      (l1_requests),
    .fills         (l1_fills)
  );

  hau_tb_result u_result (
    .ready_percent     (100),
    .stall_permille    (0),
    .stall_min         (1),
    .stall_max         (1),
    .hold_low          (1'b0),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .last_result_cycle (last_result_cycle)
  );

  // CLOCK
  real period_ns;

  // The design's own assertions start at the end of the first reset pulse, while rst_n is still
  // low: from a random start state its registers mean nothing until the reset has reached them.
  initial begin
    $assertoff(0, dut);
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68;
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  // PROBES
  // Hit path: the intake FIFO is written on the handshake edge, the far bank of a row writes
  // its hit queue straight from hit_w_in on the edge that samples it.
  // Fill path: the fill port register loads on the handshake edge, the far bank writes its
  // segment SRAMs on the edge that samples we.
  // Result path: both ends are register outputs, compared where each first shows the result.
  logic                hit_far_valid [2];
  logic [HITBUS_W-1:0] hit_far_bus [2];
  logic                segment_write [2];
  logic                west_result [2];
  logic                finish_input [2];

  assign hit_far_bus[0]   = dut.u_bank1.hit_w_in;
  assign hit_far_bus[1]   = dut.u_bank3.hit_w_in;
  assign segment_write[0] = dut.u_bank2.u_cache.g_segment_data[3].u_segment_data.we
                            && dut.u_bank2.u_cache.g_segment_data[3].u_segment_data.ce;
  assign segment_write[1] = dut.u_bank3.u_cache.g_segment_data[3].u_segment_data.we
                            && dut.u_bank3.u_cache.g_segment_data[3].u_segment_data.ce;
  assign west_result[0]   = dut.u_bank0.res_e_own_out[BR_VALID];
  assign west_result[1]   = dut.u_bank2.res_e_own_out[BR_VALID];
  assign finish_input[0]  = dut.u_finish.bank_fifo[0].u_fifo.input_valid_q;
  assign finish_input[1]  = dut.u_finish.bank_fifo[2].u_fifo.input_valid_q;

  for (genvar row = 0; row < 2; row++) begin : g_row
    assign hit_far_valid[row] = hit_far_bus[row][HB_VALID];
  end

  // MEASUREMENT
  // Each path keeps the edges of its starts in order. Every path is a pipeline or an in-order
  // queue, so the oldest start belongs to the next arrival.
  localparam int HIT = 0;
  localparam int FILL = 1;
  localparam int RESULT = 2;

  localparam int DEPTH = 256;

  longint starts [3][2][DEPTH];   // circular, per path and side
  int     first [3][2];
  int     count [3][2];
  int     low [3];
  int     high [3];
  int     samples [3];
  string  path_name [3] = '{"hit", "fill", "result"};

  function automatic void note(int path, int side, logic counted);
    int latency;
    if (count[path][side] == 0) begin
      fail($sformatf("%s arrival on side %0d without a start", path_name[path], side));
      return;
    end
    latency = int'(cycle - starts[path][side][first[path][side]]);
    first[path][side] = (first[path][side] + 1) % DEPTH;
    count[path][side]--;
    if (!counted)
      return;
    low[path] = latency < low[path] ? latency : low[path];
    high[path] = latency > high[path] ? latency : high[path];
    samples[path]++;
  endfunction

  function automatic void start(int path, int side);
    if (count[path][side] == DEPTH) begin
      fail($sformatf("more than %0d %s starts waiting", DEPTH, path_name[path]));
      return;
    end
    starts[path][side][(first[path][side] + count[path][side]) % DEPTH] = cycle;
    count[path][side]++;
  endfunction

  initial begin
    for (int path = 0; path < 3; path++) begin
      first[path] = '{0, 0};
      count[path] = '{0, 0};
      low[path] = 1000;
      high[path] = 0;
      samples[path] = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // hit starts, one queue per row; a configuration enters both rows
      if (intake0_valid && intake0_ready) begin
        if (record_is_hit(intake0_data)) begin
          start(HIT, int'(intake0_data[IN_SEG_LSB + 1]));
        end else begin
          start(HIT, 0);
          start(HIT, 1);
        end
      end
      if (intake1_valid && intake1_ready && record_is_hit(intake1_data))
        start(HIT, int'(intake1_data[IN_SEG_LSB + 1]));

      // fill starts for the south banks, segment lines only
      if (fill_valid && fill_id[FILL_ID_W-1] && fill_id[2] == KIND_SEG)
        start(FILL, int'(fill_id[FILL_ID_W-2]));

      for (int side = 0; side < 2; side++) begin
        if (hit_far_valid[side])
          note(HIT, side, hit_far_bus[side][HB_CONFIG] || hit_far_bus[side][HB_COLUMN]);
        if (segment_write[side])
          note(FILL, side, 1'b1);
        if (west_result[side])
          start(RESULT, side);
        if (finish_input[side])
          note(RESULT, side, 1'b1);
      end
    end

    // models, stepped in the same order as in the main bench
    u_result.step(rst_n);
    u_l1.step();
    u_intake.step();

    if (cycle > 200000) begin
      fail("cycle limit reached");
      report();
    end
  end

  // REPORT
  task automatic report();
    int limit [3];
    string what [3];
    limit = '{HIT_LIMIT, FILL_LIMIT, RESULT_LIMIT};
    what = '{"intake FIFO entry to far bank hit queue entry",
             "fill port register to far segment SRAM write",
             "west bank result register to finish input register"};
    for (int path = 0; path < 3; path++) begin
      if (samples[path] == 0) begin
        fail($sformatf("no %s samples", path_name[path]));
        continue;
      end
      $display("LATENCY %s: %0d cycles (%0d to %0d over %0d samples, limit %0d)", what[path], high[path],
               low[path], high[path], samples[path], limit[path]);
      if (high[path] > limit[path])
        fail($sformatf("%s path takes %0d cycles, limit %0d", path_name[path], high[path], limit[path]));
    end
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
      $error("latency bench failed with %0d errors", errors);
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin
    run_name = "latency";
    cycle = 0;
    errors = 0;
    rst_n = 1'b1;
    intake_enable = 1'b0;
    phase_limit = 0;
    clear_cases();
    load_run("tests/cases/misses");
    #(period_ns * 0.1ns);
    rst_n = 1'b0;
    repeat (16)
      @(negedge clk);
    $asserton(0, dut);
    rst_n = 1'b1;
    while (!intake0_ready)
      @(negedge clk);
    phase_limit = phase_end[0];
    intake_enable = 1'b1;
    while (!(intake_idle && next_record >= phase_limit && outstanding_hits == 0))
      @(negedge clk);
    repeat (50) @(negedge clk);
    report();
  end

endmodule
