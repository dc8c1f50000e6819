// Bank partition: caches, misses, evaluator and feedthrough stations.
module hau_bank
  import hau_pkg::*;
#(
  parameter int LERP_LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  bank_id,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,
  input  logic [HITBUS_W-1:0]         hit_w_in,
  output logic [HITBUS_W-1:0]         hit_e_out,
  input  logic                        hitcr_e_in,
  output logic [1:0]                  hitcr_w_out,
  input  logic [PARK_W-1:0]           park_w_in,
  output logic [PARK_W-1:0]           park_e_out,
  input  logic [BRES_W-1:0]           res_w_in,
  output logic [BRES_W-1:0]           res_e_own_out,
  output logic [BRES_W-1:0]           res_e_fwd_out,
  input  logic [1:0]                  rescr_e_in,
  output logic                        rescr_w_out,
  input  logic [FILLBUS_W-1:0]        fill_n_in,
  output logic [FILLBUS_W-1:0]        fill_s_out,
  input  logic [REQBUS_W-1:0]         req_s_in,
  output logic [REQBUS_W-1:0]         req_n_own_out,
  output logic [REQBUS_W-1:0]         req_n_fwd_out,
  input  logic [1:0]                  reqcr_n_in,
  output logic                        reqcr_s_out,
  input  logic [REL_W-1:0]            rel_e_in,
  output logic [REL_W-1:0]            rel_w_out
);

  // RESET STAGES 3 AND 4
  logic reset_stage3_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_stage3_n <= rst_n;
    reset_n        <= reset_stage3_n;
  end

  // Chains are stitched in layout.
  assign scan_out = '0;

  // BANK IDENTITY
  // bank_id is a tie at the top but is timed as a partition input, so it is registered at the
  // pin and only the register is used inside.
  logic [1:0] bank_id_q;

  always_ff @(posedge clk) begin
    bank_id_q <= bank_id;
  end

  // FEEDTHROUGH STATIONS
  logic [FILLBUS_W-1:0] fill_station;

  hau_bank_station #(.WIDTH(HITBUS_W)) u_hit_station (
    .clk     (clk),
    .rst_n   (reset_n),
    .bus_in  (hit_w_in),
    .bus_out (hit_e_out)
  );

  hau_bank_station #(.WIDTH(PARK_W)) u_park_station (
    .clk     (clk),
    .rst_n   (reset_n),
    .bus_in  (park_w_in),
    .bus_out (park_e_out)
  );

  hau_bank_station #(.WIDTH(BRES_W)) u_result_station (
    .clk     (clk),
    .rst_n   (reset_n),
    .bus_in  (res_w_in),
    .bus_out (res_e_fwd_out)
  );

  // The fill bus is registered twice from the same input: this copy feeds the arrays near the
  // north edge, the south copy only the fill_s_out pins on the far edge.
  hau_bank_station #(.WIDTH(FILLBUS_W)) u_fill_station (
    .clk     (clk),
    .rst_n   (reset_n),
    .bus_in  (fill_n_in),
    .bus_out (fill_station)
  );

  hau_bank_station #(.WIDTH(FILLBUS_W)) u_fill_south_station (
    .clk     (clk),
    .rst_n   (reset_n),
    .bus_in  (fill_n_in),
    .bus_out (fill_s_out)
  );

  hau_bank_station #(.WIDTH(REQBUS_W)) u_request_station (
    .clk     (clk),
    .rst_n   (reset_n),
    .bus_in  (req_s_in),
    .bus_out (req_n_fwd_out)
  );

  hau_bank_station #(.WIDTH(REL_W)) u_release_station (
    .clk     (clk),
    .rst_n   (reset_n),
    .bus_in  (rel_e_in),
    .bus_out (rel_w_out)
  );

  // FILL DECODE
  // The bank field is compared as the fill station loads, so that the array port select comes
  // straight from a register.
  logic         fill_own_q;
  logic         fill_kind;
  logic [1:0]   fill_mshr;
  logic [511:0] fill_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_own_q <= 1'b0;
    end else begin
      fill_own_q <= fill_n_in[0] && fill_n_in[5:4] == bank_id_q;
    end
  end

  assign fill_kind = fill_station[3];
  assign fill_mshr = fill_station[2:1];
  assign fill_line = fill_station[FILLBUS_W-1:6];

  // CREDIT STATIONS
  logic hit_credit_east_q;
  logic result_credit_west_q;
  logic request_credit_south_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_credit_east_q      <= 1'b0;
      result_credit_west_q   <= 1'b0;
      request_credit_south_q <= 1'b0;
    end else begin
      hit_credit_east_q      <= hitcr_e_in;
      result_credit_west_q   <= rescr_e_in[1];
      request_credit_south_q <= reqcr_n_in[1];
    end
  end

  assign rescr_w_out = result_credit_west_q;
  assign reqcr_s_out = request_credit_south_q;

  // HIT QUEUE
  logic [HITBUS_W-1:0] queue_head;
  logic                queue_pop;
  logic                hit_credit_own;

  hau_bank_hit_queue u_hit_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .bank_column  (bank_id_q[0]),
    .hit_in       (hit_w_in),
    .pop          (queue_pop),
    .head         (queue_head),
    .credit_pulse (hit_credit_own)
  );

  assign hitcr_w_out = {hit_credit_east_q, hit_credit_own};

  // LOOKUP
  logic [2:0]             miss_free;
  logic [2:0]             segment_mshr_free;
  logic [2:0]             attribute_mshr_free;
  logic [1:0]             ready_free;
  logic                   miss_idle;
  logic                   lookup_read;
  logic [7:0]             lookup_segment_index;
  logic [5:0]             lookup_attribute_index;
  logic [33:0]            segment_tag_word;
  logic [511:0]           segment_line;
  logic [27:0]            attribute_tag_word;
  logic [511:0]           attribute_line;
  logic [7:0]             check_segment_index;
  logic [5:0]             check_attribute_index;
  logic                   segment_valid;
  logic                   attribute_valid;
  logic [3:0]             head_segment_match;
  logic [3:0]             head_attribute_match;
  logic                   fill_segment_capture;
  logic                   fill_attribute_capture;
  logic                   config_apply;
  logic [1:0]             config_opcode;
  logic                   config_invalidate_segment;
  logic                   config_invalidate_attribute;
  logic [LINE_ADDR_W-1:0] config_base;
  logic                   l2_valid;
  logic                   l2_segment_ready;
  logic                   l2_attribute_ready;
  logic [29:0]            l2_segment_id;
  logic [26:0]            l2_strand_id;
  logic [3:0]             l2_attribute_select;
  logic [31:0]            l2_u;
  logic [SLOT_W-1:0]      l2_slot;
  logic [511:0]           l2_points;
  logic [31:0]            l2_attribute_word;

  hau_bank_lookup u_lookup (
    .clk                         (clk),
    .rst_n                       (reset_n),
    .scan_en                     (scan_en),
    .head                        (queue_head),
    .pop                         (queue_pop),
    .miss_free                   (miss_free),
    .segment_mshr_free           (segment_mshr_free),
    .attribute_mshr_free         (attribute_mshr_free),
    .ready_free                  (ready_free),
    .miss_idle                   (miss_idle),
    .fill_hold                   (fill_own_q),
    .lookup_read                 (lookup_read),
    .lookup_segment_index        (lookup_segment_index),
    .lookup_attribute_index      (lookup_attribute_index),
    .segment_tag_word            (segment_tag_word),
    .segment_line                (segment_line),
    .attribute_tag_word          (attribute_tag_word),
    .attribute_line              (attribute_line),
    .check_segment_index         (check_segment_index),
    .check_attribute_index       (check_attribute_index),
    .segment_valid               (segment_valid),
    .attribute_valid             (attribute_valid),
    .head_segment_match          (head_segment_match),
    .head_attribute_match        (head_attribute_match),
    .fill_segment_capture        (fill_segment_capture),
    .fill_attribute_capture      (fill_attribute_capture),
    .fill_mshr                   (fill_mshr),
    .fill_line                   (fill_line),
    .config_apply                (config_apply),
    .config_opcode               (config_opcode),
    .config_invalidate_segment   (config_invalidate_segment),
    .config_invalidate_attribute (config_invalidate_attribute),
    .config_base                 (config_base),
    .l2_valid                    (l2_valid),
    .l2_segment_ready            (l2_segment_ready),
    .l2_attribute_ready          (l2_attribute_ready),
    .l2_segment_id               (l2_segment_id),
    .l2_strand_id                (l2_strand_id),
    .l2_attribute_select         (l2_attribute_select),
    .l2_u                        (l2_u),
    .l2_slot                     (l2_slot),
    .l2_points                   (l2_points),
    .l2_attribute_word           (l2_attribute_word)
  );

  // CONFIGURATION DECODE
  logic segment_base_write;
  logic attribute_base_write;
  logic clear_segment_valid;
  logic clear_attribute_valid;

  assign segment_base_write    = config_apply && config_opcode == OP_SEG_BASE;
  assign attribute_base_write  = config_apply && config_opcode == OP_ATTR_BASE;
  assign clear_segment_valid   = segment_base_write || (config_apply && config_opcode == OP_INVALIDATE && config_invalidate_segment);
  assign clear_attribute_valid = attribute_base_write || (config_apply && config_opcode == OP_INVALIDATE && config_invalidate_attribute);

  // CACHE ARRAYS
  logic         fill_segment_select;
  logic         fill_attribute_select;
  logic         fill_segment_write;
  logic         fill_attribute_write;
  logic [7:0]   fill_segment_index;
  logic [5:0]   fill_attribute_index;
  logic [33:0]  fill_segment_tag_word;
  logic [27:0]  fill_attribute_tag_word;

  hau_bank_cache u_cache (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .lookup_read             (lookup_read),
    .lookup_segment_index    (lookup_segment_index),
    .lookup_attribute_index  (lookup_attribute_index),
    .segment_tag_word        (segment_tag_word),
    .segment_line            (segment_line),
    .attribute_tag_word      (attribute_tag_word),
    .attribute_line          (attribute_line),
    .check_segment_index     (check_segment_index),
    .check_attribute_index   (check_attribute_index),
    .segment_valid           (segment_valid),
    .attribute_valid         (attribute_valid),
    .fill_segment_select     (fill_segment_select),
    .fill_attribute_select   (fill_attribute_select),
    .fill_segment_write      (fill_segment_write),
    .fill_attribute_write    (fill_attribute_write),
    .fill_segment_index      (fill_segment_index),
    .fill_attribute_index    (fill_attribute_index),
    .fill_segment_tag_word   (fill_segment_tag_word),
    .fill_attribute_tag_word (fill_attribute_tag_word),
    .fill_line               (fill_line),
    .clear_segment_valid     (clear_segment_valid),
    .clear_attribute_valid   (clear_attribute_valid)
  );

  // MISSES
  logic              ready_write;
  logic [511:0]      ready_write_points;
  logic [31:0]       ready_write_attribute_word;
  logic              miss_start_valid;
  logic [511:0]      miss_start_points;
  logic [31:0]       miss_start_attribute_word;
  logic [31:0]       miss_start_u;
  logic [SLOT_W-1:0] miss_start_slot;
  logic              miss_pop;
  logic              request_valid;
  logic              request_kind;
  logic [1:0]        request_mshr;
  logic [31:0]       request_line_id;
  logic              request_accept;

  hau_bank_miss u_miss (
    .clk                        (clk),
    .rst_n                      (reset_n),
    .scan_en                    (scan_en),
    .bank_id                    (bank_id_q),
    .fill_own                   (fill_own_q),
    .fill_kind                  (fill_kind),
    .fill_mshr                  (fill_mshr),
    .fill_line                  (fill_line),
    .fill_segment_select        (fill_segment_select),
    .fill_attribute_select      (fill_attribute_select),
    .fill_segment_write         (fill_segment_write),
    .fill_attribute_write       (fill_attribute_write),
    .fill_segment_index         (fill_segment_index),
    .fill_attribute_index       (fill_attribute_index),
    .fill_segment_tag_word      (fill_segment_tag_word),
    .fill_attribute_tag_word    (fill_attribute_tag_word),
    .head_segment_id            (queue_head[HB_SEG_LSB+:30]),
    .head_strand_id             (queue_head[HB_STRAND_LSB+:27]),
    .head_segment_match         (head_segment_match),
    .head_attribute_match       (head_attribute_match),
    .fill_segment_capture       (fill_segment_capture),
    .fill_attribute_capture     (fill_attribute_capture),
    .l2_valid                   (l2_valid),
    .l2_segment_ready           (l2_segment_ready),
    .l2_attribute_ready         (l2_attribute_ready),
    .l2_segment_id              (l2_segment_id),
    .l2_strand_id               (l2_strand_id),
    .l2_attribute_select        (l2_attribute_select),
    .l2_u                       (l2_u),
    .l2_slot                    (l2_slot),
    .l2_points                  (l2_points),
    .l2_attribute_word          (l2_attribute_word),
    .ready_write                (ready_write),
    .ready_write_points         (ready_write_points),
    .ready_write_attribute_word (ready_write_attribute_word),
    .miss_free                  (miss_free),
    .segment_mshr_free          (segment_mshr_free),
    .attribute_mshr_free        (attribute_mshr_free),
    .miss_idle                  (miss_idle),
    .start_valid                (miss_start_valid),
    .start_points               (miss_start_points),
    .start_attribute_word       (miss_start_attribute_word),
    .start_u                    (miss_start_u),
    .start_slot                 (miss_start_slot),
    .start_pop                  (miss_pop),
    .request_valid              (request_valid),
    .request_kind               (request_kind),
    .request_mshr               (request_mshr),
    .request_line_id            (request_line_id),
    .request_accept             (request_accept)
  );

  // LINE REQUESTS
  hau_bank_request u_request (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .bank_id              (bank_id_q),
    .segment_base_write   (segment_base_write),
    .attribute_base_write (attribute_base_write),
    .base                 (config_base),
    .request_valid        (request_valid),
    .request_kind         (request_kind),
    .request_mshr         (request_mshr),
    .request_line_id      (request_line_id),
    .request_accept       (request_accept),
    .credit_in            (reqcr_n_in[0]),
    .request_bus          (req_n_own_out)
  );

  // READY BUFFER
  logic              ready_valid;
  logic [511:0]      ready_points;
  logic [31:0]       ready_attribute_word;
  logic [31:0]       ready_u;
  logic [SLOT_W-1:0] ready_slot;
  logic              ready_pop;

  hau_bank_ready u_ready (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .load                 (l2_valid),
    .write                (ready_write),
    .write_points         (ready_write_points),
    .write_attribute_word (ready_write_attribute_word),
    .write_u              (l2_u),
    .write_slot           (l2_slot),
    .pop                  (ready_pop),
    .head_valid           (ready_valid),
    .head_points          (ready_points),
    .head_attribute_word  (ready_attribute_word),
    .head_u               (ready_u),
    .head_slot            (ready_slot),
    .free                 (ready_free)
  );

  // EVALUATOR START
  logic              start_ready;
  logic              start_valid;
  logic [511:0]      start_points;
  logic [31:0]       start_u;
  logic [31:0]       start_attribute_word;
  logic [SLOT_W-1:0] start_slot;

  hau_bank_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (reset_n),
    .miss_valid           (miss_start_valid),
    .miss_points          (miss_start_points),
    .miss_attribute_word  (miss_start_attribute_word),
    .miss_u               (miss_start_u),
    .miss_slot            (miss_start_slot),
    .miss_pop             (miss_pop),
    .ready_valid          (ready_valid),
    .ready_points         (ready_points),
    .ready_attribute_word (ready_attribute_word),
    .ready_u              (ready_u),
    .ready_slot           (ready_slot),
    .ready_pop            (ready_pop),
    .finish_credit_in     (rescr_e_in[0]),
    .start_ready          (start_ready),
    .start_valid          (start_valid),
    .start_points         (start_points),
    .start_u              (start_u),
    .start_attribute_word (start_attribute_word),
    .start_slot           (start_slot)
  );

  // EVALUATOR
  logic              done_valid;
  logic [95:0]       done_c;
  logic [95:0]       done_t;
  logic [31:0]       done_w;
  logic [31:0]       done_attr;
  logic [SLOT_W-1:0] done_slot;

  hau_evaluator #(.LERP_LANES(LERP_LANES)) u_evaluator (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .start_ready  (start_ready),
    .start_valid  (start_valid),
    .start_points (start_points),
    .start_u      (start_u),
    .start_attr   (start_attribute_word),
    .start_slot   (start_slot),
    .done_valid   (done_valid),
    .done_c       (done_c),
    .done_t       (done_t),
    .done_w       (done_w),
    .done_attr    (done_attr),
    .done_slot    (done_slot)
  );

  // OWN RESULT REGISTER
  logic                result_valid_q;
  logic                result_clk;
  logic [BRES_W-1:1]   result_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= done_valid;
    end
  end

  hau_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (done_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data_q <= {done_attr, done_w, done_t, done_c, done_slot};
  end

  assign res_e_own_out = {result_data_q, result_valid_q};

endmodule
