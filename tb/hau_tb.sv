module hau_tb;
  import hau_pkg::*;
  import hau_tb_pkg::*;

  // DUT PORTS
  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  // RUN SETTINGS
  string  test;
  int     seed;
  real    period_ns;
  int     gap_percent;
  int     pair_percent;
  int     lone_lane1_percent;
  int     req_ready_percent;
  int     fill_delay_min;
  int     fill_delay_max;
  logic   stray_fills;
  int     res_ready_percent;
  int     stall_permille;
  int     stall_min;
  int     stall_max;
  logic   hold_first;       // hold res_ready low until every queue is full
  string  figure;           // name of the throughput figure, empty for none

  // BENCH STATE
  logic   intake_enable;
  int     phase_limit;
  int     next_record;
  logic   intake_idle;
  int     l1_credits;
  int     l1_pending;
  int     l1_requests;
  int     l1_fills;
  longint last_result_cycle;
  logic   hold_low;
  logic   hold_released;
  logic   reset_reached;    // the first reset has closed the ports: from a random start state,
                            // res_valid means nothing before that, so res_ready stays low
  logic   ports_open;
  logic   ports_closed;     // from the second edge after rst_n falls until the ports reopen
  logic   rst_seen;
  int     edges_since_fall;
  int     edges_since_rise;
  int     blocked_cycles;
  longint last_progress_cycle;
  int     last_progress_count;
  longint cycle_limit;

  hau_tb_intake u_intake (
    .enable             (intake_enable),
    .phase_limit        (phase_limit),
    .gap_percent        (gap_percent),
    .pair_percent       (pair_percent),
    .lone_lane1_percent (lone_lane1_percent),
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
    .ready_percent (req_ready_percent),
    .delay_min     (fill_delay_min),
    .delay_max     (fill_delay_max),
    .stray_fills   (stray_fills),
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
    .ready_percent     (res_ready_percent),
    .stall_permille    (stall_permille),
    .stall_min         (stall_min),
    .stall_max         (stall_max),
    .hold_low          (hold_low),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .last_result_cycle (last_result_cycle)
  );

  assign hold_low = !reset_reached || (hold_first && !hold_released);
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // CLOCK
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

  // VERDICT
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", run_name, errors);
    end
    $finish;
  endtask

  // SETTINGS BY RUN
  // Settings of the random runs come from the seed alone, not from the simulator's generator.
  function automatic int pick(int low, int high, int salt);
    logic [63:0] mixed;
    mixed = mix64(64'(seed) * 64'd1000 + 64'(salt));
    return low + int'(mixed[31:0] % 32'(high - low + 1));
  endfunction

  task automatic configure();
    gap_percent = 0;
    pair_percent = 100;
    lone_lane1_percent = 0;
    req_ready_percent = 100;
    fill_delay_min = 12;
    fill_delay_max = 30;
    stray_fills = 1'b0;
    res_ready_percent = 100;
    stall_permille = 0;
    stall_min = 1;
    stall_max = 1;
    hold_first = 1'b0;
    figure = "";
    run_name = test;
    case (test)
      "workload": figure = "spread_hits_per_kcycle";
      "gathered": figure = "gathered_hits_per_kcycle";
      "misses": begin
        gap_percent = 20;
        pair_percent = 60;
        lone_lane1_percent = 10;
        req_ready_percent = 70;
        fill_delay_min = 0;
        fill_delay_max = 90;
        res_ready_percent = 90;
      end
      "config": begin
        gap_percent = 10;
        pair_percent = 80;
        lone_lane1_percent = 5;
        req_ready_percent = 80;
        fill_delay_min = 0;
        fill_delay_max = 50;
        res_ready_percent = 90;
      end
      "reset": begin
        gap_percent = 10;
        pair_percent = 70;
        lone_lane1_percent = 10;
        req_ready_percent = 90;
        fill_delay_min = 30;
        fill_delay_max = 120;
        stray_fills = 1'b1;
        res_ready_percent = 80;
      end
      "backpressure": begin
        hold_first = 1'b1;
        req_ready_percent = 80;
        fill_delay_min = 5;
        fill_delay_max = 60;
        res_ready_percent = 60;
        stall_permille = 4;
        stall_min = 100;
        stall_max = 400;
      end
      "taper": begin
        pair_percent = 50;
        res_ready_percent = 80;
      end
      // The fill delay is kept narrow so that the fill capture trials of this run meet their
      // fills in the lookup pipeline.
      "special": begin
        gap_percent = 5;
        pair_percent = 80;
        lone_lane1_percent = 5;
        fill_delay_min = 8;
        fill_delay_max = 10;
        res_ready_percent = 95;
      end
      "lanes": begin
        gap_percent = 10;
        pair_percent = 60;
        lone_lane1_percent = 10;
        req_ready_percent = 90;
        fill_delay_min = 0;
        fill_delay_max = 40;
        res_ready_percent = 90;
      end
      "random": begin
        run_name = $sformatf("random_%0d", seed);
        gap_percent = pick(0, 40, 1);
        pair_percent = pick(0, 100, 2);
        lone_lane1_percent = pick(0, 25, 3);
        req_ready_percent = pick(30, 100, 4);
        fill_delay_min = pick(0, 10, 5);
        fill_delay_max = fill_delay_min + pick(0, 150, 6);
        stray_fills = pick(0, 1, 7) == 1;
        res_ready_percent = pick(30, 100, 8);
        stall_permille = pick(0, 5, 9);
        stall_min = 20;
        stall_max = 300;
      end
      default: begin
        fail($sformatf("unknown test '%s'", test));
        finish_run();
      end
    endcase
  endtask

  task automatic load_cases();
    clear_cases();
    load_overrides({"tests/cases/lines_", run_name, ".hex"});
    load_run({"tests/cases/", run_name});
    find_warmup();
    $display("run %s: %0d records, %0d hits, %0d resets, %0d override lines, warm-up %0d hits", run_name,
             record_count, hit_count, phase_count - 1, override_count, warmup_hits);
    $display("run %s: gaps %0d%%, pairs %0d%%, lone lane 1 %0d%%, req_ready %0d%%, fills after %0d to %0d cycles, res_ready %0d%%, stalls %0d per mille, stray fills %0d",
             run_name, gap_percent, pair_percent, lone_lane1_percent, req_ready_percent, fill_delay_min,
             fill_delay_max, res_ready_percent, stall_permille, stray_fills);
    if (errors != 0)
      finish_run();
  endtask

  // RESET AND PORT MONITOR
  // rst_n is driven on a falling clock edge. The first rising edge after it falls is edge 1, and
  // from edge 2 on every port must stay closed (res_valid from edge 3) until the logic has left
  // reset, which takes the synchronizer, the stretch and the reset pipeline after the release.
  localparam int OPEN_EARLIEST = RESET_STRETCH + RESET_DEPTH;
  localparam int OPEN_LATEST   = OPEN_EARLIEST + 40;

  initial begin
    cycle = 0;
    errors = 0;
    rst_seen = 1'b1;
    edges_since_fall = 0;
    edges_since_rise = 0;
    ports_open = 1'b0;
    ports_closed = 1'b0;
    blocked_cycles = 0;
    hold_released = 1'b0;
    reset_reached = 1'b0;
    last_progress_cycle = 0;
    last_progress_count = 0;
    cycle_limit = 1000000;
  end

  always @(posedge clk) begin
    cycle++;

    if (!rst_n && rst_seen) begin
      edges_since_fall = 1;
      edges_since_rise = 0;
      ports_open = 1'b0;
    end else if (edges_since_fall > 0) begin
      edges_since_fall++;
    end
    if (rst_n && !rst_seen)
      edges_since_rise = 1;
    else if (rst_n && edges_since_rise > 0)
      edges_since_rise++;
    rst_seen = rst_n;

    if (edges_since_fall == 2) begin
      reset_reached = 1'b1;
      note_reset_start();
      ports_closed = 1'b1;
    end

    if (ports_closed) begin
      if (rst_n && edges_since_rise > OPEN_EARLIEST && (intake0_ready || fill_credit)) begin
        ports_closed = 1'b0;
        ports_open = 1'b1;
        note_reset_end();
        $display("run %s cycle %0d: ports open %0d edges after the reset release", run_name, cycle,
                 edges_since_rise - 1);
      end else begin
        if (intake0_ready || intake1_ready)
          fail("intake ready while the unit is in reset");
        if (req_valid)
          fail($sformatf("request %012h while the unit is in reset", req_data));
        if (fill_credit)
          fail("fill_credit pulse while the unit is in reset");
        if (res_valid && edges_since_fall >= 3)
          fail("res_valid while the unit is in reset");
        if (rst_n && edges_since_rise > OPEN_LATEST)
          fail($sformatf("ports still closed %0d edges after the reset release", edges_since_rise - 1));
      end
    end

    if (ports_open && intake0_ready != intake1_ready)
      fail("intake0_ready and intake1_ready differ");

    // MODELS
    // The models are stepped here in a fixed order rather than from always blocks of their own,
    // because they share the scoreboard with the monitor above and a simulator may run the blocks
    // woken by one edge in any order. What the unit puts out is judged before the records it
    // takes on the same edge. The draws come from this process, so it takes the seed.
    if (cycle == 1)
      void'($urandom(seed));
    u_result.step(ports_open);
    u_l1.step();
    u_intake.step();

    // BACK-PRESSURE HOLD
    // res_ready stays low until the intake has been blocked for a while with records waiting,
    // which means every queue on the way is full.
    if (hold_first && !hold_released) begin
      if (ports_open && !intake0_ready && next_record < phase_limit)
        blocked_cycles++;
      else
        blocked_cycles = 0;
      if (blocked_cycles >= 200) begin
        hold_released <= 1'b1;
        $display("run %s cycle %0d: releasing res_ready after %0d hits accepted", run_name, cycle,
                 accepted_hits);
      end
    end

    // WATCHDOG
    if (accepted_hits + returned_hits != last_progress_count) begin
      last_progress_count = accepted_hits + returned_hits;
      last_progress_cycle = cycle;
    end
    if (cycle - last_progress_cycle > 8000) begin
      fail($sformatf("no progress for 8000 cycles: %0d of %0d records offered, %0d hits outstanding, %0d requests and %0d fills, %0d fills pending, %0d credits",
                     next_record, record_count, outstanding_hits, l1_requests, l1_fills, l1_pending, l1_credits));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("cycle limit %0d reached", cycle_limit));
      finish_run();
    end
    if (errors >= ERROR_LIMIT)
      finish_run();
  end

  // SEQUENCE
  // The sequence looks at the bench state on falling edges, when the step of the rising edge
  // and its nonblocking updates are complete, and what it sets is seen on the next rising edge.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_open();
    while (!ports_open)
      @(negedge clk);
  endtask

  task automatic wait_closed();
    while (!ports_closed)
      @(negedge clk);
  endtask

  // Called on a falling edge, where rst_n changes. A release on the rising edge would race the
  // synchronizer's first flop, which in silicon is a removal violation.
  task automatic drive_reset(int low_cycles);
    rst_n = 1'b0;
    repeat (low_cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Reset in mid-traffic, a set number of cycles after the last record of the phase is in.
  task automatic reset_mid_traffic(int delay, int low_cycles);
    while (!(intake_idle && next_record >= phase_limit))
      @(negedge clk);
    while (cycle < accept_cycle + longint'(delay))
      @(negedge clk);
    $display("run %s cycle %0d: reset for %0d cycles with %0d hits outstanding and %0d fills pending",
             run_name, cycle, low_cycles, outstanding_hits, l1_pending);
    drive_reset(low_cycles);
  endtask

  task automatic check_end();
    int lost;
    int never;
    int waited;
    waited = 0;
    while (waited < 2000 && l1_pending != 0) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(100);
    if (l1_pending != 0)
      fail($sformatf("%0d requests still wait for their fills at the end", l1_pending));
    if (l1_credits != FILL_CREDITS)
      fail($sformatf("the L1 ends with %0d fill credits, not %0d", l1_credits, FILL_CREDITS));
    lost = 0;
    never = 0;
    for (int i = 0; i < record_count; i++) begin
      if (record_is_hit(records[i])) begin
        case (tag_state[record_tag(records[i])])
          TAG_RETURNED, TAG_DISCARDED: ;
          TAG_FREE: never++;
          default: begin
            if (lost < 10)
              fail($sformatf("no result for tag %04h", record_tag(records[i])));
            lost++;
          end
        endcase
      end
    end
    if (never != 0)
      fail($sformatf("%0d hits were never accepted", never));
    $display("run %s: %0d hits accepted, %0d results, %0d discarded by a reset, %0d requests, %0d fills, %0d line checks, %0d request checks, %0d cycles",
             run_name, accepted_hits, returned_hits, discarded_hits, l1_requests, l1_fills, line_checks,
             resident_checks, cycle);
    if (lane1_alone + lane1_beside_hit + lane1_beside_config != 0)
      $display("run %s: configurations dropped on lane 1: %0d alone, %0d beside a hit, %0d beside a configuration",
               run_name, lane1_alone, lane1_beside_hit, lane1_beside_config);
  endtask

  // The window opens when the last warm-up hit has returned and closes at the result that
  // leaves 2% of them for the drain at the end.
  task automatic report_figure();
    longint opened;
    longint closed;
    int     last;
    int     count;
    real    rate;
    if (figure == "")
      return;
    opened = 0;
    for (int i = 0; i < record_count && i < MAX_RECORDS; i++) begin
      if (record_is_hit(records[i]) && tag_expected[record_tag(records[i])] < warmup_hits)
        opened = opened > tag_return_cycle[record_tag(records[i])] ? opened : tag_return_cycle[record_tag(records[i])];
    end
    last = returned_hits - returned_hits / 50 - 1;
    closed = return_cycle[last];
    count = 0;
    for (int i = 0; i <= last; i++) begin
      if (return_cycle[i] > opened)
        count++;
    end
    if (closed - opened < 1500) begin
      fail($sformatf("measured window from cycle %0d to %0d is shorter than 1500 cycles", opened, closed));
      return;
    end
    rate = 1000.0 * real'(count) / real'(closed - opened);
    $display("run %s: %0d results over cycles %0d to %0d after a warm-up of %0d hits", run_name, count,
             opened, closed, warmup_hits);
    $display("FIGURE %s %0d", figure, int'(rate));
  endtask

  initial begin
    rst_n = 1'b1;
    intake_enable = 1'b0;
    phase_limit = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    configure();
    load_cases();
    cycle_limit = 30000 + 60 * longint'(record_count);

    // first reset, with a falling edge before the first clock edge
    #(period_ns * 0.1ns);
    rst_n = 1'b0;
    repeat (16)
      @(negedge clk);
    $asserton(0, dut);
    rst_n = 1'b1;
    wait_closed();
    phase_limit = phase_end[0];
    intake_enable = 1'b1;
    wait_open();

    for (int phase = 1; phase < phase_count; phase++) begin
      reset_mid_traffic(reset_delay[phase - 1], reset_length[phase - 1]);
      wait_closed();
      phase_limit = phase_end[phase];
      wait_open();
    end

    while (!(intake_idle && next_record >= phase_limit && outstanding_hits == 0))
      @(negedge clk);
    check_end();
    report_figure();
    finish_run();
  end

endmodule
