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
  // Every event is counted at the edge on which its register loads or its array writes. A
  // register output seen high on an edge loaded on the edge before, so those probes are taken
  // back one cycle.
  // Hit path: the intake FIFO is written on the handshake edge, the far bank of a row writes
  // its hit queue straight from hit_w_in on the edge that samples it.
  // Fill path: the fill port register loads on the handshake edge, the far bank writes its
  // segment SRAMs on the edge that samples we.
  // Result path: both ends are register outputs, compared where each first shows the result.
  logic                hit_far_valid [2];
  logic [HITBUS_W-1:0] hit_far_bus [2];
  logic                segment_write [2];
  logic                attribute_write [2];
  logic                near_write [2];
  logic [3:0]          bank_result;
  logic [3:0]          finish_input;
  logic [3:0]          hit_credit_sent;
  logic [3:0]          hit_credit_counted;
  logic [1:0]          park_sent;
  logic [1:0]          park_written;
  logic [3:0]          result_credit_sent;
  logic [3:0]          result_credit_taken;
  logic [3:0]          request_sent;
  logic [3:0]          request_written;
  logic [3:0]          request_credit_sent;
  logic [3:0]          request_credit_taken;
  logic                release_sent;
  logic                release_taken;

  assign hit_far_bus[0]     = dut.u_bank1.hit_w_in;
  assign hit_far_bus[1]     = dut.u_bank3.hit_w_in;
  assign segment_write[0]   = dut.u_bank2.u_cache.g_segment_data[3].u_segment_data.we
                              && dut.u_bank2.u_cache.g_segment_data[3].u_segment_data.ce;
  assign segment_write[1]   = dut.u_bank3.u_cache.g_segment_data[3].u_segment_data.we
                              && dut.u_bank3.u_cache.g_segment_data[3].u_segment_data.ce;
  assign attribute_write[0] = dut.u_bank2.u_cache.g_attribute_data[1].u_attribute_data.we
                              && dut.u_bank2.u_cache.g_attribute_data[1].u_attribute_data.ce;
  assign attribute_write[1] = dut.u_bank3.u_cache.g_attribute_data[1].u_attribute_data.we
                              && dut.u_bank3.u_cache.g_attribute_data[1].u_attribute_data.ce;
  assign near_write[0]      = dut.u_bank0.u_cache.g_segment_data[3].u_segment_data.we
                              && dut.u_bank0.u_cache.g_segment_data[3].u_segment_data.ce
                              || dut.u_bank0.u_cache.g_attribute_data[1].u_attribute_data.we
                              && dut.u_bank0.u_cache.g_attribute_data[1].u_attribute_data.ce;
  assign near_write[1]      = dut.u_bank1.u_cache.g_segment_data[3].u_segment_data.we
                              && dut.u_bank1.u_cache.g_segment_data[3].u_segment_data.ce
                              || dut.u_bank1.u_cache.g_attribute_data[1].u_attribute_data.we
                              && dut.u_bank1.u_cache.g_attribute_data[1].u_attribute_data.ce;

  assign bank_result  = {dut.u_bank3.res_e_own_out[BR_VALID], dut.u_bank2.res_e_own_out[BR_VALID],
                         dut.u_bank1.res_e_own_out[BR_VALID], dut.u_bank0.res_e_own_out[BR_VALID]};
  assign finish_input = {dut.u_finish.bank_fifo[3].u_fifo.input_valid_q,
                         dut.u_finish.bank_fifo[2].u_fifo.input_valid_q,
                         dut.u_finish.bank_fifo[1].u_fifo.input_valid_q,
                         dut.u_finish.bank_fifo[0].u_fifo.input_valid_q};

  // hit queue credits, own pulse register to the distributor's counters
  assign hit_credit_sent    = {dut.u_bank3.u_hit_queue.credit_q, dut.u_bank2.u_hit_queue.credit_q,
                               dut.u_bank1.u_hit_queue.credit_q, dut.u_bank0.u_hit_queue.credit_q};
  assign hit_credit_counted = dut.u_distributor.credit_return;

  // park lanes, park register to the register file write
  assign park_sent    = {dut.u_distributor.park_lane_b[PK_VALID], dut.u_distributor.park_lane_a[PK_VALID]};
  assign park_written = {dut.u_finish.u_park.store[1].file[0].u_file.wen,
                         dut.u_finish.u_park.store[0].file[0].u_file.wen};

  // finish FIFO credits, pulse register to the bank's credit input register
  assign result_credit_sent  = {dut.u_finish.bank_fifo[3].u_fifo.credit,
                                dut.u_finish.bank_fifo[2].u_fifo.credit,
                                dut.u_finish.bank_fifo[1].u_fifo.credit,
                                dut.u_finish.bank_fifo[0].u_fifo.credit};
  assign result_credit_taken = {dut.u_bank3.u_dispatch.credit_return_q, dut.u_bank2.u_dispatch.credit_return_q,
                                dut.u_bank1.u_dispatch.credit_return_q, dut.u_bank0.u_dispatch.credit_return_q};

  // line requests, own request register to the request FIFO write
  assign request_sent    = {dut.u_bank3.u_request.bus_valid_q, dut.u_bank2.u_request.bus_valid_q,
                            dut.u_bank1.u_request.bus_valid_q, dut.u_bank0.u_request.bus_valid_q};
  assign request_written = {dut.u_request.g_bank[3].u_fifo.write, dut.u_request.g_bank[2].u_fifo.write,
                            dut.u_request.g_bank[1].u_fifo.write, dut.u_request.g_bank[0].u_fifo.write};

  // request FIFO credits, pulse register to the bank's credit input register
  assign request_credit_sent  = dut.u_request.credit_pulse_q;
  assign request_credit_taken = {dut.u_bank3.u_request.credit_return_q, dut.u_bank2.u_request.credit_return_q,
                                 dut.u_bank1.u_request.credit_return_q, dut.u_bank0.u_request.credit_return_q};

  // slot release, finish release register to the allocator's release register
  assign release_sent  = dut.u_finish.u_result.release_valid_q;
  assign release_taken = dut.u_distributor.release_valid_q;

  for (genvar row = 0; row < 2; row++) begin : g_row
    assign hit_far_valid[row] = hit_far_bus[row][HB_VALID];
  end

  // MEASUREMENT
  // Each channel is one wire bundle and keeps the edges of its starts in order. Every channel is
  // a pipeline or an in-order queue, so the oldest start belongs to the next arrival.
  localparam int HIT_ROW        = 0;  // by row, intake FIFO entry to far hit queue entry
  localparam int FILL_SEGMENT   = 2;  // by column, segment lines to the south banks
  localparam int RESULT         = 4;  // by bank
  localparam int HIT_CREDIT     = 8;  // by bank
  localparam int PARK           = 12; // by lane
  localparam int FILL_ATTRIBUTE = 14; // by column, attribute lines to the south banks
  localparam int REQUEST        = 16; // by bank
  localparam int REQUEST_CREDIT = 20; // by bank
  localparam int RESULT_CREDIT  = 24; // by bank
  localparam int RELEASE        = 28;
  localparam int FILL_NEAR      = 29; // by column, every line to the north banks
  localparam int CHANNELS       = 31;

  localparam int DEPTH = 256;

  longint starts [CHANNELS][DEPTH];   // circular
  int     first [CHANNELS];
  int     count [CHANNELS];
  int     low [CHANNELS];
  int     high [CHANNELS];
  int     samples [CHANNELS];
  string  channel_name [CHANNELS] = '{
    "hit north row", "hit south row", "segment fill column 0", "segment fill column 1",
    "result bank 0", "result bank 1", "result bank 2", "result bank 3",
    "hit credit bank 0", "hit credit bank 1", "hit credit bank 2", "hit credit bank 3",
    "park lane A", "park lane B", "attribute fill column 0", "attribute fill column 1",
    "request bank 0", "request bank 1", "request bank 2", "request bank 3",
    "request credit bank 0", "request credit bank 1", "request credit bank 2", "request credit bank 3",
    "result credit bank 0", "result credit bank 1", "result credit bank 2", "result credit bank 3",
    "slot release", "near fill column 0", "near fill column 1"};

  function automatic void note(int channel, longint at, logic counted);
    int latency;
    if (count[channel] == 0) begin
      fail($sformatf("%s arrival without a start", channel_name[channel]));
      return;
    end
    latency = int'(at - starts[channel][first[channel]]);
    first[channel] = (first[channel] + 1) % DEPTH;
    count[channel]--;
    if (!counted)
      return;
    low[channel] = latency < low[channel] ? latency : low[channel];
    high[channel] = latency > high[channel] ? latency : high[channel];
    samples[channel]++;
  endfunction

  function automatic void start(int channel, longint at);
    if (count[channel] == DEPTH) begin
      fail($sformatf("more than %0d %s starts waiting", DEPTH, channel_name[channel]));
      return;
    end
    starts[channel][(first[channel] + count[channel]) % DEPTH] = at;
    count[channel]++;
  endfunction

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      first[channel] = 0;
      count[channel] = 0;
      low[channel] = 1000;
      high[channel] = 0;
      samples[channel] = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // hit starts, one queue per row; a configuration enters both rows
      if (intake0_valid && intake0_ready) begin
        if (record_is_hit(intake0_data)) begin
          start(HIT_ROW + int'(intake0_data[IN_SEG_LSB + 1]), cycle);
        end else begin
          start(HIT_ROW, cycle);
          start(HIT_ROW + 1, cycle);
        end
      end
      if (intake1_valid && intake1_ready && record_is_hit(intake1_data))
        start(HIT_ROW + int'(intake1_data[IN_SEG_LSB + 1]), cycle);

      // fill starts by row and column of the bank
      if (fill_valid && fill_id[FILL_ID_W-1]) begin
        if (fill_id[2] == KIND_SEG)
          start(FILL_SEGMENT + int'(fill_id[FILL_ID_W-2]), cycle);
        else
          start(FILL_ATTRIBUTE + int'(fill_id[FILL_ID_W-2]), cycle);
      end
      if (fill_valid && !fill_id[FILL_ID_W-1])
        start(FILL_NEAR + int'(fill_id[FILL_ID_W-2]), cycle);

      for (int row = 0; row < 2; row++) begin
        if (hit_far_valid[row])
          note(HIT_ROW + row, cycle, hit_far_bus[row][HB_CONFIG] || hit_far_bus[row][HB_COLUMN]);
        if (park_sent[row])
          start(PARK + row, cycle - 1);
        if (park_written[row])
          note(PARK + row, cycle, 1'b1);
      end

      for (int column = 0; column < 2; column++) begin
        if (segment_write[column])
          note(FILL_SEGMENT + column, cycle, 1'b1);
        if (attribute_write[column])
          note(FILL_ATTRIBUTE + column, cycle, 1'b1);
        if (near_write[column])
          note(FILL_NEAR + column, cycle, 1'b1);
      end

      for (int bank = 0; bank < 4; bank++) begin
        if (bank_result[bank])
          start(RESULT + bank, cycle - 1);
        if (finish_input[bank])
          note(RESULT + bank, cycle - 1, 1'b1);
        if (hit_credit_sent[bank])
          start(HIT_CREDIT + bank, cycle - 1);
        if (hit_credit_counted[bank])
          note(HIT_CREDIT + bank, cycle, 1'b1);
        if (result_credit_sent[bank])
          start(RESULT_CREDIT + bank, cycle - 1);
        if (result_credit_taken[bank])
          note(RESULT_CREDIT + bank, cycle - 1, 1'b1);
        if (request_sent[bank])
          start(REQUEST + bank, cycle - 1);
        if (request_written[bank])
          note(REQUEST + bank, cycle, 1'b1);
        if (request_credit_sent[bank])
          start(REQUEST_CREDIT + bank, cycle - 1);
        if (request_credit_taken[bank])
          note(REQUEST_CREDIT + bank, cycle - 1, 1'b1);
      end

      if (release_sent)
        start(RELEASE, cycle - 1);
      if (release_taken)
        note(RELEASE, cycle - 1, 1'b1);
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
  // The first three lines are the specification's fixed latencies, held to their limits. Every
  // line after them is one bus of the bus plan, held to exactly the plan's latency. A miss is
  // listed where it is found and raised as one $error at the end, because the simulator stops
  // at the first $error and the lines after it would be lost.
  function automatic logic [CHANNELS-1:0] pick(int channel, int width);
    logic [CHANNELS-1:0] channels;
    channels = '0;
    for (int index = channel; index < channel + width; index++)
      channels[index] = 1'b1;
    return channels;
  endfunction

  function automatic void report_line(string what, logic [CHANNELS-1:0] channels, int plan, int limit);
    int    line_low;
    int    line_high;
    int    line_samples;
    string bounds;
    string unit;

    line_low = 1000;
    line_high = 0;
    line_samples = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channels[channel] && samples[channel] != 0) begin
        line_low = low[channel] < line_low ? low[channel] : line_low;
        line_high = high[channel] > line_high ? high[channel] : line_high;
        line_samples += samples[channel];
      end
    end
    if (line_samples == 0) begin
      fail($sformatf("no samples for %s", what));
      return;
    end

    bounds = "";
    if (plan != 0)
      bounds = $sformatf(", plan %0d", plan);
    if (limit != 0)
      bounds = $sformatf("%s, limit %0d", bounds, limit);
    unit = line_high == 1 ? "cycle" : "cycles";
    $display("LATENCY %s: %0d %s (%0d to %0d over %0d samples%s)", what, line_high, unit, line_low,
             line_high, line_samples, bounds);

    if (plan != 0 && (line_low != plan || line_high != plan))
      fail($sformatf("%s takes %0d to %0d cycles, plan %0d", what, line_low, line_high, plan));
    if (limit != 0 && line_high > limit)
      fail($sformatf("%s takes %0d cycles, limit %0d", what, line_high, limit));
  endfunction

  task automatic report();
    // every channel must have run and drained
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (samples[channel] == 0)
        fail($sformatf("no %s samples", channel_name[channel]));
      if (count[channel] != 0)
        fail($sformatf("%0d %s starts without an arrival", count[channel], channel_name[channel]));
    end

    // specification limits
    report_line("intake FIFO entry to far bank hit queue entry", pick(HIT_ROW, 2), 0, HIT_LIMIT);
    report_line("fill port register to far segment SRAM write", pick(FILL_SEGMENT, 2), 0, FILL_LIMIT);
    report_line("west bank result register to finish input register",
                pick(RESULT + 0, 1) | pick(RESULT + 2, 1), 0, RESULT_LIMIT);

    // bus plan, west to east
    report_line("hit, north row, intake FIFO entry to u_bank1 hit queue entry", pick(HIT_ROW, 1), 3, HIT_LIMIT);
    report_line("hit, south row, intake FIFO entry to u_bank3 hit queue entry", pick(HIT_ROW + 1, 1), 3,
                HIT_LIMIT);
    report_line("park lane A, park register to register file write", pick(PARK, 1), 4, 0);
    report_line("park lane B, park register to register file write", pick(PARK + 1, 1), 4, 0);
    report_line("result of a west bank, own result register to finish input register",
                pick(RESULT + 0, 1) | pick(RESULT + 2, 1), 2, RESULT_LIMIT);
    report_line("result of an east bank, own result register to finish input register",
                pick(RESULT + 1, 1) | pick(RESULT + 3, 1), 1, RESULT_LIMIT);

    // bus plan, east to west
    report_line("hit credit from a west bank, own credit register to distributor counter",
                pick(HIT_CREDIT + 0, 1) | pick(HIT_CREDIT + 2, 1), 1, 0);
    report_line("hit credit from an east bank, own credit register to distributor counter",
                pick(HIT_CREDIT + 1, 1) | pick(HIT_CREDIT + 3, 1), 2, 0);
    report_line("result credit to a west bank, finish credit register to bank credit register",
                pick(RESULT_CREDIT + 0, 1) | pick(RESULT_CREDIT + 2, 1), 2, 0);
    report_line("result credit to an east bank, finish credit register to bank credit register",
                pick(RESULT_CREDIT + 1, 1) | pick(RESULT_CREDIT + 3, 1), 1, 0);
    report_line("slot release, finish release register to allocator release register", pick(RELEASE, 1), 3, 0);

    // bus plan, north to south
    report_line("fill, fill port register to north bank SRAM write", pick(FILL_NEAR, 2), 2, 0);
    report_line("fill, fill port register to south bank segment SRAM write", pick(FILL_SEGMENT, 2), 3, FILL_LIMIT);
    report_line("fill, fill port register to south bank attribute SRAM write", pick(FILL_ATTRIBUTE, 2), 3, 0);
    report_line("request credit to a north bank, credit register to bank credit register",
                pick(REQUEST_CREDIT, 2), 1, 0);
    report_line("request credit to a south bank, credit register to bank credit register",
                pick(REQUEST_CREDIT + 2, 2), 2, 0);

    // bus plan, south to north
    report_line("line request from a north bank, own request register to request FIFO write",
                pick(REQUEST, 2), 1, 0);
    report_line("line request from a south bank, own request register to request FIFO write",
                pick(REQUEST + 2, 2), 2, 0);

    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
      $error("latency bench failed with %0d errors, listed above", errors);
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
