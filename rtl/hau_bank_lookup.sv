// Lookup pipeline of one bank.
module hau_bank_lookup
  import hau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // hit queue head
  input  logic [HITBUS_W-1:0]    head,
  output logic                   pop,
  // room behind the pipeline
  input  logic [2:0]             miss_free,
  input  logic [2:0]             segment_mshr_free,
  input  logic [2:0]             attribute_mshr_free,
  input  logic [1:0]             ready_free,
  input  logic                   miss_idle,           // miss queue empty and every MSHR idle
  input  logic                   fill_hold,           // the fill station holds a fill for this bank
  // array read
  output logic                   lookup_read,
  output logic [7:0]             lookup_segment_index,
  output logic [5:0]             lookup_attribute_index,
  input  logic [33:0]            segment_tag_word,
  input  logic [511:0]           segment_line,
  input  logic [27:0]            attribute_tag_word,
  input  logic [511:0]           attribute_line,
  output logic [7:0]             check_segment_index,
  output logic [5:0]             check_attribute_index,
  input  logic                   segment_valid,
  input  logic                   attribute_valid,
  // busy MSHRs holding the head's lines, and the fill of this cycle, for capture in L1
  input  logic [3:0]             head_segment_match,
  input  logic [3:0]             head_attribute_match,
  input  logic                   fill_segment_capture,
  input  logic                   fill_attribute_capture,
  input  logic [1:0]             fill_mshr,
  input  logic [511:0]           fill_line,
  // configuration
  output logic                   config_apply,
  output logic [1:0]             config_opcode,
  output logic                   config_invalidate_segment,
  output logic                   config_invalidate_attribute,
  output logic [LINE_ADDR_W-1:0] config_base,
  // L2
  output logic                   l2_valid,
  output logic                   l2_segment_ready,
  output logic                   l2_attribute_ready,
  output logic [29:0]            l2_segment_id,
  output logic [26:0]            l2_strand_id,
  output logic [3:0]             l2_attribute_select,
  output logic [31:0]            l2_u,
  output logic [SLOT_W-1:0]      l2_slot,
  output logic [511:0]           l2_points,
  output logic [31:0]            l2_attribute_word
);

  logic [1:0]        in_flight;
  logic              room;
  logic              issue;

  logic              l1_valid_q;
  logic              l1_clk;
  logic [29:0]       l1_segment_id_q;
  logic [26:0]       l1_strand_id_q;
  logic [3:0]        l1_attribute_select_q;
  logic [31:0]       l1_u_q;
  logic [SLOT_W-1:0] l1_slot_q;
  logic [3:0]        l1_segment_match_q;
  logic [3:0]        l1_attribute_match_q;

  logic [21:0]       segment_tag;
  logic [20:0]       attribute_tag;
  logic              segment_hit;
  logic              attribute_hit;
  logic              segment_capture;
  logic              attribute_capture;
  logic [31:0]       attribute_array_word;
  logic [31:0]       attribute_fill_word;

  logic              l2_valid_q;
  logic              l2_clk;
  logic              l2_segment_ready_q;
  logic              l2_attribute_ready_q;
  logic [29:0]       l2_segment_id_q;
  logic [26:0]       l2_strand_id_q;
  logic [3:0]        l2_attribute_select_q;
  logic [31:0]       l2_u_q;
  logic [SLOT_W-1:0] l2_slot_q;
  logic [511:0]      l2_points_q;
  logic [31:0]       l2_attribute_word_q;

  // ISSUE
  // Every lookup in L1 or L2 may still take a miss queue entry, an MSHR of each kind and a ready
  // buffer entry, so a new one issues only while each free count is above the number in flight.
  // A lookup also holds for a fill that will be dropped (idle MSHR), because the array port is
  // given to the fill before its MSHR is checked.
  assign in_flight = 2'(l1_valid_q) + 2'(l2_valid_q);
  assign room      = miss_free > 3'(in_flight)
                  && segment_mshr_free > 3'(in_flight)
                  && attribute_mshr_free > 3'(in_flight)
                  && ready_free > in_flight;
  assign issue     = head[HB_VALID] && !head[HB_CONFIG] && room && !fill_hold;

  assign lookup_read            = issue;
  assign lookup_segment_index   = head[HB_SEG_LSB+:8];
  assign lookup_attribute_index = head[HB_STRAND_LSB+:6];

  // CONFIGURATION
  // A configuration waits at the head until every older lookup and miss has finished.
  assign config_apply                = head[HB_VALID] && head[HB_CONFIG] && !l1_valid_q && !l2_valid_q && miss_idle;
  assign config_opcode               = head[HB_SEG_LSB+:2];
  assign config_invalidate_segment   = head[HB_SEG_LSB+2];
  assign config_invalidate_attribute = head[HB_SEG_LSB+3];
  assign config_base                 = head[HB_SEG_LSB+4+:LINE_ADDR_W];

  assign pop = issue || config_apply;

  // L1 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid_q <= 1'b0;
    end else begin
      l1_valid_q <= issue;
    end
  end

  hau_clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_segment_id_q       <= head[HB_SEG_LSB+:30];
    l1_strand_id_q        <= head[HB_STRAND_LSB+:27];
    l1_attribute_select_q <= head[HB_ASEL_LSB+:4];
    l1_u_q                <= head[HB_U_LSB+:32];
    l1_slot_q             <= head[HB_SLOT_LSB+:SLOT_W];
    l1_segment_match_q    <= head_segment_match;
    l1_attribute_match_q  <= head_attribute_match;
  end

  // TAG COMPARE
  assign check_segment_index   = l1_segment_id_q[7:0];
  assign check_attribute_index = l1_strand_id_q[5:0];
  assign segment_tag           = l1_segment_id_q[29:8];
  assign attribute_tag         = l1_strand_id_q[26:6];

  assign segment_hit   = segment_valid && segment_tag_word[22:0] == {^segment_tag, segment_tag};
  assign attribute_hit = attribute_valid && attribute_tag_word[21:0] == {^attribute_tag, attribute_tag};

  // FILL CAPTURE
  // The arrays were read before this fill's write, so a lookup of the line being filled takes the
  // fill data instead of missing on it. The MSHR match is taken in L0: an MSHR that is allocated or
  // freed at the L0 edge cannot be filled in the L1 cycle, so the registered match is exact.
  assign segment_capture   = fill_segment_capture && l1_segment_match_q[fill_mshr];
  assign attribute_capture = fill_attribute_capture && l1_attribute_match_q[fill_mshr];
  assign attribute_array_word = attribute_line[32*l1_attribute_select_q+:32];
  assign attribute_fill_word  = fill_line[32*l1_attribute_select_q+:32];

  // L2 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid_q <= 1'b0;
    end else begin
      l2_valid_q <= l1_valid_q;
    end
  end

  hau_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l1_valid_q),
    .test_enable (scan_en),
    .gclk        (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_segment_ready_q    <= segment_hit || segment_capture;
    l2_attribute_ready_q  <= attribute_hit || attribute_capture;
    l2_segment_id_q       <= l1_segment_id_q;
    l2_strand_id_q        <= l1_strand_id_q;
    l2_attribute_select_q <= l1_attribute_select_q;
    l2_u_q                <= l1_u_q;
    l2_slot_q             <= l1_slot_q;
    l2_points_q           <= segment_capture ? fill_line : segment_line;
    l2_attribute_word_q   <= attribute_capture ? attribute_fill_word : attribute_array_word;
  end

  assign l2_valid            = l2_valid_q;
  assign l2_segment_ready    = l2_segment_ready_q;
  assign l2_attribute_ready  = l2_attribute_ready_q;
  assign l2_segment_id       = l2_segment_id_q;
  assign l2_strand_id        = l2_strand_id_q;
  assign l2_attribute_select = l2_attribute_select_q;
  assign l2_u                = l2_u_q;
  assign l2_slot             = l2_slot_q;
  assign l2_points           = l2_points_q;
  assign l2_attribute_word   = l2_attribute_word_q;

endmodule
