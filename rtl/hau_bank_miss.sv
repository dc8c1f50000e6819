// MSHRs, miss queue and line request selection of one bank.
module hau_bank_miss
  import hau_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           bank_id,
  // fill station register, with its bank field decoded as it was loaded
  input  logic                 fill_own,
  input  logic                 fill_kind,
  input  logic [1:0]           fill_mshr,
  input  logic [511:0]         fill_line,
  // fill write to the arrays
  output logic                 fill_segment_select,
  output logic                 fill_attribute_select,
  output logic                 fill_segment_write,
  output logic                 fill_attribute_write,
  output logic [7:0]           fill_segment_index,
  output logic [5:0]           fill_attribute_index,
  output logic [33:0]          fill_segment_tag_word,
  output logic [27:0]          fill_attribute_tag_word,
  // capture in L1
  input  logic [29:0]          head_segment_id,
  input  logic [26:0]          head_strand_id,
  output logic [3:0]           head_segment_match,
  output logic [3:0]           head_attribute_match,
  output logic                 fill_segment_capture,
  output logic                 fill_attribute_capture,
  // L2
  input  logic                 l2_valid,
  input  logic                 l2_segment_ready,
  input  logic                 l2_attribute_ready,
  input  logic [29:0]          l2_segment_id,
  input  logic [26:0]          l2_strand_id,
  input  logic [3:0]           l2_attribute_select,
  input  logic [31:0]          l2_u,
  input  logic [SLOT_W-1:0]    l2_slot,
  input  logic [511:0]         l2_points,
  input  logic [31:0]          l2_attribute_word,
  // ready buffer write, u and slot taken from L2
  output logic                 ready_write,
  output logic [511:0]         ready_write_points,
  output logic [31:0]          ready_write_attribute_word,
  // room for the issue rule
  output logic [2:0]           miss_free,
  output logic [2:0]           segment_mshr_free,
  output logic [2:0]           attribute_mshr_free,
  output logic                 miss_idle,
  // oldest completed entry to the evaluator
  output logic                 start_valid,
  output logic [511:0]         start_points,
  output logic [31:0]          start_attribute_word,
  output logic [31:0]          start_u,
  output logic [SLOT_W-1:0]    start_slot,
  input  logic                 start_pop,
  // line request
  output logic                 request_valid,
  output logic                 request_kind,
  output logic [1:0]           request_mshr,
  output logic [31:0]          request_line_id,
  input  logic                 request_accept
);

  // The request and fill ids carry a 2-bit MSHR number, so both counts stay at 4.
  localparam int MSHRS   = 4;
  localparam int ENTRIES = 4;

  // MSHR STATE
  logic [MSHRS-1:0] segment_busy_q;
  logic [MSHRS-1:0] segment_pending_q;
  logic [29:0]      segment_id_q [MSHRS];
  logic [MSHRS-1:0] segment_parity_q;
  logic [MSHRS-1:0] attribute_busy_q;
  logic [MSHRS-1:0] attribute_pending_q;
  logic [26:0]      attribute_id_q [MSHRS];
  logic [MSHRS-1:0] attribute_parity_q;

  // FILL DECODE
  logic [29:0]  fill_segment_id;
  logic [26:0]  fill_attribute_id;
  logic         fill_segment;
  logic         fill_attribute;

  assign fill_segment_select   = fill_own && fill_kind == KIND_SEG;
  assign fill_attribute_select = fill_own && fill_kind == KIND_ATTR;

  // A fill for an idle MSHR is dropped whole: no write, no valid flop, no completion.
  assign fill_segment   = fill_segment_select && segment_busy_q[fill_mshr];
  assign fill_attribute = fill_attribute_select && attribute_busy_q[fill_mshr];

  assign fill_segment_id         = segment_id_q[fill_mshr];
  assign fill_attribute_id       = attribute_id_q[fill_mshr];
  assign fill_segment_write      = fill_segment;
  assign fill_attribute_write    = fill_attribute;
  assign fill_segment_index      = fill_segment_id[7:0];
  assign fill_attribute_index    = fill_attribute_id[5:0];
  assign fill_segment_tag_word   = {11'b0, segment_parity_q[fill_mshr], fill_segment_id[29:8]};
  assign fill_attribute_tag_word = {6'b0, attribute_parity_q[fill_mshr], fill_attribute_id[26:6]};
  assign fill_segment_capture    = fill_segment;
  assign fill_attribute_capture  = fill_attribute;

  // HEAD MATCH FOR CAPTURE IN L1
  for (genvar mshr = 0; mshr < MSHRS; mshr++) begin : g_head_match
    assign head_segment_match[mshr]   = segment_busy_q[mshr] && segment_id_q[mshr] == head_segment_id;
    assign head_attribute_match[mshr] = attribute_busy_q[mshr] && attribute_id_q[mshr] == head_strand_id;
  end

  // L2 MATCH AND CAPTURE
  logic [MSHRS-1:0] segment_match;
  logic [MSHRS-1:0] attribute_match;
  logic             segment_capture;
  logic             attribute_capture;
  logic             segment_present;
  logic             attribute_present;
  logic [1:0]       segment_match_index;
  logic [1:0]       attribute_match_index;
  logic [1:0]       segment_idle_index;
  logic [1:0]       attribute_idle_index;
  logic [1:0]       segment_wait_mshr;
  logic [1:0]       attribute_wait_mshr;
  logic             segment_allocate;
  logic             attribute_allocate;
  logic [31:0]      fill_attribute_word;

  for (genvar mshr = 0; mshr < MSHRS; mshr++) begin : g_match
    assign segment_match[mshr]   = segment_busy_q[mshr] && segment_id_q[mshr] == l2_segment_id;
    assign attribute_match[mshr] = attribute_busy_q[mshr] && attribute_id_q[mshr] == l2_strand_id;
  end

  // A hit in L2 whose line is being filled takes the fill data. Merging instead would wait on an
  // MSHR that is freed at this edge and never complete.
  assign segment_capture   = fill_segment && segment_match[fill_mshr];
  assign attribute_capture = fill_attribute && attribute_match[fill_mshr];
  assign segment_present   = l2_segment_ready || segment_capture;
  assign attribute_present = l2_attribute_ready || attribute_capture;

  always_comb begin
    segment_match_index   = '0;
    attribute_match_index = '0;
    segment_idle_index    = '0;
    attribute_idle_index  = '0;
    for (int mshr = MSHRS - 1; mshr >= 0; mshr--) begin
      if (segment_match[mshr]) begin
        segment_match_index = 2'(mshr);
      end
      if (attribute_match[mshr]) begin
        attribute_match_index = 2'(mshr);
      end
      if (!segment_busy_q[mshr]) begin
        segment_idle_index = 2'(mshr);
      end
      if (!attribute_busy_q[mshr]) begin
        attribute_idle_index = 2'(mshr);
      end
    end
  end

  assign segment_allocate    = l2_valid && !segment_present && segment_match == '0;
  assign attribute_allocate  = l2_valid && !attribute_present && attribute_match == '0;
  assign segment_wait_mshr   = segment_match != '0 ? segment_match_index : segment_idle_index;
  assign attribute_wait_mshr = attribute_match != '0 ? attribute_match_index : attribute_idle_index;

  assign fill_attribute_word        = fill_line[32*l2_attribute_select+:32];
  assign ready_write                = l2_valid && segment_present && attribute_present;
  assign ready_write_points         = segment_capture ? fill_line : l2_points;
  assign ready_write_attribute_word = attribute_capture ? fill_attribute_word : l2_attribute_word;

  // REQUEST SELECTION
  // Fixed priority, segment MSHRs 0 to 3 before attribute MSHRs 0 to 3, as the protocol model checked it.
  logic [1:0] request_index;
  logic       segment_request;

  always_comb begin
    request_index = '0;
    for (int mshr = MSHRS - 1; mshr >= 0; mshr--) begin
      if (attribute_pending_q[mshr]) begin
        request_index = 2'(mshr);
      end
    end
    for (int mshr = MSHRS - 1; mshr >= 0; mshr--) begin
      if (segment_pending_q[mshr]) begin
        request_index = 2'(mshr);
      end
    end
  end

  assign segment_request = segment_pending_q != '0;
  assign request_valid   = segment_request || attribute_pending_q != '0;
  assign request_kind    = segment_request ? KIND_SEG : KIND_ATTR;
  assign request_mshr    = request_index;
  assign request_line_id = segment_request ? {segment_id_q[request_index], bank_id} : 32'(attribute_id_q[request_index]);

  // MSHR UPDATE
  for (genvar mshr = 0; mshr < MSHRS; mshr++) begin : g_mshr
    logic        segment_take;
    logic        attribute_take;
    logic        segment_clk;
    logic        attribute_clk;
    logic [29:0] segment_line_q;
    logic        segment_line_parity_q;
    logic [26:0] attribute_line_q;
    logic        attribute_line_parity_q;

    assign segment_take   = segment_allocate && segment_idle_index == 2'(mshr);
    assign attribute_take = attribute_allocate && attribute_idle_index == 2'(mshr);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        segment_busy_q[mshr]      <= 1'b0;
        segment_pending_q[mshr]   <= 1'b0;
        attribute_busy_q[mshr]    <= 1'b0;
        attribute_pending_q[mshr] <= 1'b0;
      end else begin
        if (segment_take) begin
          segment_busy_q[mshr] <= 1'b1;
        end else if (fill_segment && fill_mshr == 2'(mshr)) begin
          segment_busy_q[mshr] <= 1'b0;
        end
        if (attribute_take) begin
          attribute_busy_q[mshr] <= 1'b1;
        end else if (fill_attribute && fill_mshr == 2'(mshr)) begin
          attribute_busy_q[mshr] <= 1'b0;
        end
        if (segment_take) begin
          segment_pending_q[mshr] <= 1'b1;
        end else if (request_accept && request_kind == KIND_SEG && request_index == 2'(mshr)) begin
          segment_pending_q[mshr] <= 1'b0;
        end
        if (attribute_take) begin
          attribute_pending_q[mshr] <= 1'b1;
        end else if (request_accept && request_kind == KIND_ATTR && request_index == 2'(mshr)) begin
          attribute_pending_q[mshr] <= 1'b0;
        end
      end
    end

    hau_clock_gate u_segment_gate (
      .clk         (clk),
      .enable      (segment_take),
      .test_enable (scan_en),
      .gclk        (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      segment_line_q        <= l2_segment_id;
      segment_line_parity_q <= ^l2_segment_id[29:8];
    end

    assign segment_id_q[mshr]     = segment_line_q;
    assign segment_parity_q[mshr] = segment_line_parity_q;

    hau_clock_gate u_attribute_gate (
      .clk         (clk),
      .enable      (attribute_take),
      .test_enable (scan_en),
      .gclk        (attribute_clk)
    );

    always_ff @(posedge attribute_clk) begin
      attribute_line_q        <= l2_strand_id;
      attribute_line_parity_q <= ^l2_strand_id[26:6];
    end

    assign attribute_id_q[mshr]     = attribute_line_q;
    assign attribute_parity_q[mshr] = attribute_line_parity_q;
  end

  // MISS QUEUE STATE
  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0] entry_segment_wait_q;
  logic [ENTRIES-1:0] entry_attribute_wait_q;
  logic [1:0]         entry_segment_mshr_q    [ENTRIES];
  logic [1:0]         entry_attribute_mshr_q  [ENTRIES];
  logic [ENTRIES-1:0] entry_older_q           [ENTRIES];  // bit j: entry j was written earlier
  logic [511:0]       entry_points_q          [ENTRIES];
  logic [31:0]        entry_attribute_word_q  [ENTRIES];
  logic [3:0]         entry_attribute_select_q [ENTRIES];
  logic [31:0]        entry_u_q               [ENTRIES];
  logic [SLOT_W-1:0]  entry_slot_q            [ENTRIES];

  logic               miss_write;
  logic               miss_load;
  logic [1:0]         entry_idle_index;
  logic [ENTRIES-1:0] entry_complete;
  logic [ENTRIES-1:0] entry_start;
  logic [ENTRIES-1:0] entry_leave;

  assign miss_write = l2_valid && !(segment_present && attribute_present);

  // The data registers of the idle entry load on the L1 outcome alone, which is known early. Only
  // the small state registers wait for the MSHR match and capture, which come late in the cycle.
  assign miss_load = l2_valid && !(l2_segment_ready && l2_attribute_ready);

  always_comb begin
    entry_idle_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid_q[entry]) begin
        entry_idle_index = 2'(entry);
      end
    end
  end

  // OLDEST COMPLETED ENTRY
  assign entry_complete = entry_valid_q & ~entry_segment_wait_q & ~entry_attribute_wait_q;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_start
    assign entry_start[entry] = entry_complete[entry] && (entry_complete & entry_older_q[entry]) == '0;
  end

  assign entry_leave = start_pop ? entry_start : '0;
  assign start_valid = entry_complete != '0;

  always_comb begin
    start_points         = '0;
    start_attribute_word = '0;
    start_u              = '0;
    start_slot           = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_start[entry]) begin
        start_points         = start_points | entry_points_q[entry];
        start_attribute_word = start_attribute_word | entry_attribute_word_q[entry];
        start_u              = start_u | entry_u_q[entry];
        start_slot           = start_slot | entry_slot_q[entry];
      end
    end
  end

  // MISS QUEUE UPDATE
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic              entry_write;
    logic              entry_load;
    logic              segment_done;
    logic              attribute_done;
    logic              points_clk;
    logic              word_clk;
    logic              fields_clk;
    logic [31:0]       fill_word;
    logic [511:0]      points_q;
    logic [31:0]       attribute_word_q;
    logic [3:0]        attribute_select_q;
    logic [31:0]       u_q;
    logic [SLOT_W-1:0] slot_q;

    assign entry_write    = miss_write && entry_idle_index == 2'(entry);
    assign entry_load     = miss_load && entry_idle_index == 2'(entry);
    assign segment_done   = fill_segment && entry_segment_wait_q[entry] && entry_segment_mshr_q[entry] == fill_mshr;
    assign attribute_done = fill_attribute && entry_attribute_wait_q[entry] && entry_attribute_mshr_q[entry] == fill_mshr;
    assign fill_word      = fill_line[32*entry_attribute_select_q[entry]+:32];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid_q[entry]          <= 1'b0;
        entry_segment_wait_q[entry]   <= 1'b0;
        entry_attribute_wait_q[entry] <= 1'b0;
        entry_segment_mshr_q[entry]   <= '0;
        entry_attribute_mshr_q[entry] <= '0;
        entry_older_q[entry]          <= '0;
      end else begin
        if (entry_write) begin
          entry_valid_q[entry]          <= 1'b1;
          entry_segment_wait_q[entry]   <= !segment_present;
          entry_attribute_wait_q[entry] <= !attribute_present;
          entry_segment_mshr_q[entry]   <= segment_wait_mshr;
          entry_attribute_mshr_q[entry] <= attribute_wait_mshr;
          entry_older_q[entry]          <= entry_valid_q & ~entry_leave;
        end else begin
          if (entry_leave[entry]) begin
            entry_valid_q[entry] <= 1'b0;
          end
          if (segment_done) begin
            entry_segment_wait_q[entry] <= 1'b0;
          end
          if (attribute_done) begin
            entry_attribute_wait_q[entry] <= 1'b0;
          end
          entry_older_q[entry] <= entry_older_q[entry] & ~entry_leave;
        end
      end
    end

    hau_clock_gate u_points_gate (
      .clk         (clk),
      .enable      (entry_load || segment_done),
      .test_enable (scan_en),
      .gclk        (points_clk)
    );

    always_ff @(posedge points_clk) begin
      points_q <= entry_valid_q[entry] ? fill_line : ready_write_points;
    end

    hau_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (entry_load || attribute_done),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      attribute_word_q <= entry_valid_q[entry] ? fill_word : ready_write_attribute_word;
    end

    hau_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      attribute_select_q <= l2_attribute_select;
      u_q                <= l2_u;
      slot_q             <= l2_slot;
    end

    assign entry_points_q[entry]           = points_q;
    assign entry_attribute_word_q[entry]   = attribute_word_q;
    assign entry_attribute_select_q[entry] = attribute_select_q;
    assign entry_u_q[entry]                = u_q;
    assign entry_slot_q[entry]             = slot_q;
  end

  // ROOM
  always_comb begin
    miss_free           = 3'(ENTRIES);
    segment_mshr_free   = 3'(MSHRS);
    attribute_mshr_free = 3'(MSHRS);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      miss_free = miss_free - 3'(entry_valid_q[entry]);
    end
    for (int mshr = 0; mshr < MSHRS; mshr++) begin
      segment_mshr_free   = segment_mshr_free - 3'(segment_busy_q[mshr]);
      attribute_mshr_free = attribute_mshr_free - 3'(attribute_busy_q[mshr]);
    end
  end

  assign miss_idle = entry_valid_q == '0 && segment_busy_q == '0 && attribute_busy_q == '0;

  // ASSERTIONS
  logic [MSHRS-1:0]   segment_twin;
  logic [MSHRS-1:0]   attribute_twin;
  logic [ENTRIES-1:0] entry_orphan;

  for (genvar mshr = 0; mshr < MSHRS; mshr++) begin : g_twin
    logic [MSHRS-1:0] segment_same;
    logic [MSHRS-1:0] attribute_same;

    for (genvar other = 0; other < MSHRS; other++) begin : g_other
      assign segment_same[other]   = other > mshr && segment_busy_q[other] && segment_id_q[other] == segment_id_q[mshr];
      assign attribute_same[other] = other > mshr && attribute_busy_q[other] && attribute_id_q[other] == attribute_id_q[mshr];
    end

    assign segment_twin[mshr]   = segment_busy_q[mshr] && segment_same != '0;
    assign attribute_twin[mshr] = attribute_busy_q[mshr] && attribute_same != '0;
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_orphan
    assign entry_orphan[entry] = entry_valid_q[entry]
                              && ((entry_segment_wait_q[entry] && !segment_busy_q[entry_segment_mshr_q[entry]])
                               || (entry_attribute_wait_q[entry] && !attribute_busy_q[entry_attribute_mshr_q[entry]]));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(segment_allocate && segment_busy_q == '1))
    else $error("segment MSHR allocated with none idle");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(attribute_allocate && attribute_busy_q == '1))
    else $error("attribute MSHR allocated with none idle");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) segment_twin == '0 && attribute_twin == '0)
    else $error("two busy MSHRs of one kind hold the same line");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(miss_write && entry_valid_q == '1))
    else $error("miss queue written while full");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) entry_orphan == '0)
    else $error("miss queue entry waits on an idle MSHR");

endmodule
