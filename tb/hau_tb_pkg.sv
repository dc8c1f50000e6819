package hau_tb_pkg;
  import hau_pkg::*;

  localparam int MAX_RECORDS   = 8192;
  localparam int MAX_PHASES    = 4;
  localparam int MAX_OVERRIDES = 2048;
  localparam int OVERRIDE_W    = 560;
  localparam int ERROR_LIMIT   = 8;
  localparam int LANE1_FLAG    = INTAKE_W - 1;   // configuration bit the unit ignores
  localparam int SEGMENT       = 0;     // kind as an index
  localparam int ATTRIBUTE     = 1;

  typedef enum logic [2:0] {
    TAG_FREE,
    TAG_OUTSTANDING,
    TAG_RETURNED,
    TAG_DROPPABLE,   // accepted before a reset, its result may still leave
    TAG_DISCARDED    // accepted before a reset that has ended
  } tag_state_t;

  // RUN STATE
  string  run_name;
  longint cycle;
  int     errors;

  // CASES
  logic [INTAKE_W-1:0] records [MAX_RECORDS];
  logic [RESULT_W-1:0] expected [MAX_RECORDS];
  int                  record_count;
  int                  hit_count;
  int                  phase_count;
  int                  phase_end [MAX_PHASES];     // first record after the phase
  int                  reset_delay [MAX_PHASES];   // reset after the phase
  int                  reset_length [MAX_PHASES];
  int                  warmup_hits;

  logic [FILL_DATA_W-1:0] overrides [logic [4 + LINE_ADDR_W - 1:0]];   // by {kind, line}
  int                     override_count;

  // SCOREBOARD
  tag_state_t tag_state [65536];
  int         tag_expected [65536];
  int         accepted_hits;
  int         returned_hits;
  int         discarded_hits;
  int         outstanding_hits;
  longint     return_cycle [MAX_RECORDS];   // cycle of the n-th result
  longint     accept_cycle;                 // last record accepted
  longint     tag_return_cycle [65536];

  function automatic void fail(string message);
    errors++;
    $display("ERROR run %s cycle %0d: %s", run_name, cycle, message);
  endfunction

  function automatic logic record_is_hit(logic [INTAKE_W-1:0] record);
    return record[IN_KIND] == 1'b0;
  endfunction

  // The case files flag a configuration that the bench must offer on lane 1.
  function automatic logic record_on_lane1(logic [INTAKE_W-1:0] record);
    return record[IN_KIND] == 1'b1 && record[LANE1_FLAG];
  endfunction

  function automatic logic [15:0] record_tag(logic [INTAKE_W-1:0] record);
    return record[IN_TAG_LSB +: 16];
  endfunction

  // LINE CONTENT
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = z ^ (z >> 30);
    z = z * 64'hBF58_476D_1CE4_E5B9;
    z = z ^ (z >> 27);
    z = z * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z;
  endfunction

  function automatic logic [31:0] line_word(logic kind, logic [LINE_ADDR_W-1:0] address, int word);
    logic [63:0] mixed;
    logic [31:0] h;
    logic [7:0]  exponent;
    mixed = mix64({17'b0, address, 4'(word)});
    h = mixed[31:0];
    if (kind == KIND_ATTR)
      return h;
    if (word % 4 == 3) begin
      exponent = 8'(118 + h[30:29]);
      return {1'b0, exponent, h[22:0]};
    end
    exponent = 8'(126 + h[30:29]);
    return {h[31], exponent, h[22:0]};
  endfunction

  function automatic logic [FILL_DATA_W-1:0] line_data(logic kind, logic [LINE_ADDR_W-1:0] address);
    logic [FILL_DATA_W-1:0] data;
    if (overrides.exists({4'(kind), address}))
      return overrides[{4'(kind), address}];
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = line_word(kind, address, word);
    return data;
  endfunction

  // CASE LOADING
  // A case file ends at an all-zero line. The scratch arrays start as all ones, so a file
  // without that line ends at its last record. A reset marker has bits 335:32 set, with the
  // cycles from the acceptance of the record before it to the fall of rst_n in bits 31:16 and
  // the cycles rst_n stays low in bits 15:0. The expected results carry the same markers.
  function automatic logic record_is_marker(logic [INTAKE_W-1:0] record);
    return &record[INTAKE_W-1:32];
  endfunction

  function automatic void load_run(string prefix);
    logic [INTAKE_W-1:0] scratch [MAX_RECORDS];
    int hits_seen;
    int markers_seen;
    int index;

    for (int i = 0; i < MAX_RECORDS; i++)
      scratch[i] = '1;
    $readmemh({prefix, ".in.hex"}, scratch);
    for (int i = 0; i < MAX_RECORDS && scratch[i] != '0 && scratch[i] !== '1; i++) begin
      if (record_is_marker(scratch[i])) begin
        if (phase_count < MAX_PHASES - 1) begin
          phase_end[phase_count] = record_count;
          reset_delay[phase_count] = int'(scratch[i][31:16]);
          reset_length[phase_count] = int'(scratch[i][15:0]);
          phase_count++;
        end else begin
          fail($sformatf("case %s has more than %0d resets", prefix, MAX_PHASES - 1));
        end
      end else begin
        records[record_count] = scratch[i];
        if (record_is_hit(scratch[i])) begin
          if (tag_expected[record_tag(scratch[i])] != -1)
            fail($sformatf("case %s repeats tag %04h", prefix, record_tag(scratch[i])));
          tag_expected[record_tag(scratch[i])] = hit_count;
          hit_count++;
        end
        record_count++;
      end
    end
    phase_end[phase_count] = record_count;
    phase_count++;
    if (record_count == 0)
      fail($sformatf("case %s.in.hex is missing or empty", prefix));

    for (int i = 0; i < MAX_RECORDS; i++)
      scratch[i] = '1;
    $readmemh({prefix, ".exp.hex"}, scratch);
    hits_seen = 0;
    markers_seen = 0;
    for (int i = 0; i < MAX_RECORDS && scratch[i] != '0 && scratch[i] !== '1; i++) begin
      if (record_is_marker(scratch[i])) begin
        markers_seen++;
      end else begin
        if (hits_seen < MAX_RECORDS)
          expected[hits_seen] = scratch[i][RESULT_W-1:0];
        hits_seen++;
      end
    end
    if (hits_seen != hit_count || markers_seen != phase_count - 1)
      fail($sformatf("case %s has %0d hits and %0d resets, its expected results %0d and %0d",
                     prefix, hit_count, phase_count - 1, hits_seen, markers_seen));

    index = 0;
    for (int i = 0; i < record_count && index < hits_seen; i++) begin
      if (record_is_hit(records[i])) begin
        if (expected[index][RS_TAG_LSB +: 16] != record_tag(records[i]))
          fail($sformatf("case %s result %0d has tag %04h, its hit %04h", prefix, index,
                         expected[index][RS_TAG_LSB +: 16], record_tag(records[i])));
        index++;
      end
    end
  endfunction

  // The warm-up pass ends with the last hit that touches a segment or strand for the first time.
  function automatic void find_warmup();
    bit seen_segment [logic [31:0]];
    bit seen_strand [logic [26:0]];
    int hit;
    hit = 0;
    for (int i = 0; i < record_count; i++) begin
      if (record_is_hit(records[i])) begin
        if (!seen_segment.exists(records[i][IN_SEG_LSB +: 32]) || !seen_strand.exists(records[i][IN_STRAND_LSB +: 27]))
          warmup_hits = hit + 1;
        seen_segment[records[i][IN_SEG_LSB +: 32]] = 1'b1;
        seen_strand[records[i][IN_STRAND_LSB +: 27]] = 1'b1;
        hit++;
      end
    end
  endfunction

  // Override lines: {kind 4, spare 1, line address 43, data 512}, ended by an all-ones line.
  function automatic void load_overrides(string path);
    logic [OVERRIDE_W-1:0] scratch [MAX_OVERRIDES];
    for (int i = 0; i < MAX_OVERRIDES; i++)
      scratch[i] = '1;
    $readmemh(path, scratch);
    for (int i = 0; i < MAX_OVERRIDES && scratch[i] !== '1; i++) begin
      overrides[{scratch[i][OVERRIDE_W-1 -: 4], scratch[i][FILL_DATA_W +: LINE_ADDR_W]}] = scratch[i][FILL_DATA_W-1:0];
      override_count++;
    end
    if (override_count == MAX_OVERRIDES)
      fail($sformatf("%s holds more than %0d override lines", path, MAX_OVERRIDES - 1));
  endfunction

  // LINE REQUESTS AFTER AN INVALIDATE
  // Line content depends on the address alone, so a cache that keeps lines across an
  // invalidate, a base change or a reset returns the right data and only its requests show
  // the fault. The first hit of a bank on a line after such an event must therefore find a
  // request for that line from its bank, made after the event, by the time its result leaves.
  typedef logic [2 + 1 + LINE_ADDR_W - 1:0] line_key_t;   // {bank, kind, line}

  logic [LINE_ADDR_W-1:0] base [2];            // by kind, in intake order
  int                     generation [2];
  longint                 invalidated [2];     // cycle of the last invalidate of a kind
  int                     line_generation [line_key_t];
  longint                 line_request [line_key_t];
  line_key_t              check_key [65536][2];
  longint                 check_since [65536][2];
  logic                   check_armed [65536][2];
  int                     line_checks;

  // NO REQUEST FOR A RESIDENT LINE
  // A fill that has reached a bank stays there until an invalidate, a reset or another line
  // on its index. Hits that looked the line up before its write capture the fill, so a later
  // request for it shows a missed capture or a false miss. A configuration takes effect in a
  // bank only once every hit before it has left, so fills and requests are not judged while
  // any hit accepted before the last invalidate of their kind is still outstanding.
  typedef logic [2 + 1 + 8 - 1:0] index_key_t;            // {bank, kind, index}

  logic [LINE_ADDR_W-1:0] resident_line [index_key_t];
  int                     resident_generation [index_key_t];
  longint                 resident_cycle [index_key_t];
  int                     settle_ordinal [2];   // hits accepted before the last invalidate
  int                     tag_ordinal [65536];
  bit                     ordinal_done [MAX_RECORDS];
  int                     first_open_ordinal;   // lowest ordinal still outstanding
  int                     resident_checks;

  function automatic logic settled(int kind);
    return first_open_ordinal >= settle_ordinal[kind];
  endfunction

  function automatic void close_ordinal(int ordinal);
    if (ordinal < 0 || ordinal >= MAX_RECORDS)
      return;
    ordinal_done[ordinal] = 1'b1;
    while (first_open_ordinal < accepted_hits && first_open_ordinal < MAX_RECORDS
           && ordinal_done[first_open_ordinal])
      first_open_ordinal++;
  endfunction

  function automatic index_key_t index_key(logic [REQ_W-1:0] request, int kind);
    logic [LINE_ADDR_W-1:0] id;
    id = request[LINE_ADDR_W-1:0] - base[kind];
    if (kind == SEGMENT)
      return {request[REQ_W-1 -: 2], 1'b0, id[9:2]};
    return {request[REQ_W-1 -: 2], 1'b1, 2'b0, id[5:0]};
  endfunction

  // request holds the {bank, kind, mshr, line} of the request that the fill answers
  function automatic void note_fill(logic [REQ_W-1:0] request);
    int         kind;
    index_key_t key;
    kind = int'(request[LINE_ADDR_W + 2]);
    if (!settled(kind))
      return;
    key = index_key(request, kind);
    resident_line[key] = request[LINE_ADDR_W-1:0];
    resident_generation[key] = generation[kind];
    resident_cycle[key] = cycle;
  endfunction

  function automatic void check_request(logic [REQ_W-1:0] request);
    int         kind;
    index_key_t key;
    kind = int'(request[LINE_ADDR_W + 2]);
    if (!settled(kind))
      return;
    key = index_key(request, kind);
    resident_checks++;
    if (resident_line.exists(key) && resident_generation[key] == generation[kind]
        && resident_line[key] == request[LINE_ADDR_W-1:0])
      fail($sformatf("request %012h for a line that bank %0d holds since its fill at cycle %0d",
                     request, request[REQ_W-1 -: 2], resident_cycle[key]));
  endfunction

  function automatic void invalidate(int kind);
    generation[kind]++;
    invalidated[kind] = cycle;
    settle_ordinal[kind] = accepted_hits;
  endfunction

  function automatic void note_configuration(logic [INTAKE_W-1:0] record);
    logic [1:0] opcode;
    opcode = record[CFG_OP_LSB +: 2];
    if (opcode == OP_SEG_BASE) begin
      base[SEGMENT] = record[CFG_BASE_LSB +: LINE_ADDR_W];
      invalidate(SEGMENT);
    end else if (opcode == OP_ATTR_BASE) begin
      base[ATTRIBUTE] = record[CFG_BASE_LSB +: LINE_ADDR_W];
      invalidate(ATTRIBUTE);
    end else if (opcode == OP_INVALIDATE) begin
      if (record[CFG_INV_SEG])
        invalidate(SEGMENT);
      if (record[CFG_INV_ATTR])
        invalidate(ATTRIBUTE);
    end
  endfunction

  function automatic void note_hit_lines(logic [INTAKE_W-1:0] record);
    logic [15:0]            tag;
    logic [1:0]             bank;
    logic [LINE_ADDR_W-1:0] line;
    line_key_t              key;
    tag = record_tag(record);
    bank = record[IN_SEG_LSB +: 2];
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == SEGMENT)
        line = base[kind] + LINE_ADDR_W'(record[IN_SEG_LSB +: 32]);
      else
        line = base[kind] + LINE_ADDR_W'(record[IN_STRAND_LSB +: 27]);
      key = {bank, 1'(kind), line};
      check_armed[tag][kind] = 1'b0;
      if (!line_generation.exists(key) || line_generation[key] != generation[kind]) begin
        line_generation[key] = generation[kind];
        check_key[tag][kind] = key;
        check_since[tag][kind] = invalidated[kind];
        check_armed[tag][kind] = 1'b1;
      end
    end
  endfunction

  function automatic void note_request(logic [REQ_W-1:0] request);
    line_request[{request[REQ_W-1 -: 3], request[LINE_ADDR_W-1:0]}] = cycle;
  endfunction

  function automatic void check_lines(logic [15:0] tag);
    line_key_t key;
    string     name;
    for (int kind = 0; kind < 2; kind++) begin
      name = kind == SEGMENT ? "segment" : "attribute";
      if (check_armed[tag][kind]) begin
        key = check_key[tag][kind];
        line_checks++;
        if (!line_request.exists(key) || line_request[key] <= check_since[tag][kind])
          fail($sformatf("tag %04h is the first hit of bank %0d on %s line %011h since cycle %0d, and no request for it followed",
                         tag, key[LINE_ADDR_W + 1 +: 2], name,
                         key[LINE_ADDR_W-1:0], check_since[tag][kind]));
        check_armed[tag][kind] = 1'b0;
      end
    end
  endfunction

  // SCOREBOARD UPDATES
  // A configuration on lane 1 is dropped by the unit, so it changes nothing that the bench tracks.
  int lane1_alone;
  int lane1_beside_hit;
  int lane1_beside_config;

  function automatic void note_lane1_config(logic beside, logic [INTAKE_W-1:0] lane0_record);
    if (!beside)
      lane1_alone++;
    else if (record_is_hit(lane0_record))
      lane1_beside_hit++;
    else
      lane1_beside_config++;
  endfunction

  function automatic void note_accepted(logic [INTAKE_W-1:0] record, int lane);
    logic [15:0] tag;
    accept_cycle = cycle;
    if (!record_is_hit(record)) begin
      if (lane == 0)
        note_configuration(record);
      return;
    end
    tag = record_tag(record);
    note_hit_lines(record);
    if (tag_state[tag] != TAG_FREE)
      fail($sformatf("tag %04h offered twice on lane %0d", tag, lane));
    tag_state[tag] = TAG_OUTSTANDING;
    tag_ordinal[tag] = accepted_hits;
    accepted_hits++;
    outstanding_hits++;
    if (outstanding_hits > SLOTS + 4)
      fail($sformatf("%0d hits outstanding, more than the slots and the intake FIFO hold",
                     outstanding_hits));
  endfunction

  function automatic string result_fields(logic [RESULT_W-1:0] value);
    return $sformatf("tag %04h P (%08h %08h %08h) N (%08h %08h %08h) T (%08h %08h %08h) attr %08h",
                     value[RS_TAG_LSB +: 16],
                     value[RS_POINT_LSB +: 32], value[RS_POINT_LSB + 32 +: 32], value[RS_POINT_LSB + 64 +: 32],
                     value[RS_NORMAL_LSB +: 32], value[RS_NORMAL_LSB + 32 +: 32], value[RS_NORMAL_LSB + 64 +: 32],
                     value[RS_TANGENT_LSB +: 32], value[RS_TANGENT_LSB + 32 +: 32], value[RS_TANGENT_LSB + 64 +: 32],
                     value[RS_ATTR_LSB +: 32]);
  endfunction

  function automatic void note_result(logic [RESULT_W-1:0] value);
    logic [15:0] tag;
    int index;
    tag = value[RS_TAG_LSB +: 16];
    index = tag_expected[tag];
    if (returned_hits < MAX_RECORDS)
      return_cycle[returned_hits] = cycle;
    tag_return_cycle[tag] = cycle;
    case (tag_state[tag])
      TAG_OUTSTANDING: begin
        tag_state[tag] = TAG_RETURNED;
        outstanding_hits--;
        returned_hits++;
        close_ordinal(tag_ordinal[tag]);
      end
      TAG_DROPPABLE: begin
        tag_state[tag] = TAG_RETURNED;
        returned_hits++;
        close_ordinal(tag_ordinal[tag]);
      end
      TAG_RETURNED: begin
        fail($sformatf("second result for tag %04h", tag));
        return;
      end
      TAG_DISCARDED: begin
        fail($sformatf("result for tag %04h, accepted before a reset that has ended", tag));
        return;
      end
      default: begin
        fail($sformatf("result for tag %04h, which was never accepted", tag));
        return;
      end
    endcase
    check_lines(tag);
    if (value !== expected[index])
      fail($sformatf("result %0d mismatch\n  expected %s\n  got      %s", index,
                     result_fields(expected[index]), result_fields(value)));
  endfunction

  // A reset makes every outstanding hit droppable. Once the ports reopen, none may return.
  function automatic void note_reset_start();
    for (int i = 0; i < 65536; i++) begin
      if (tag_state[i] == TAG_OUTSTANDING)
        tag_state[i] = TAG_DROPPABLE;
    end
    outstanding_hits = 0;
  endfunction

  function automatic void note_reset_end();
    for (int i = 0; i < 65536; i++) begin
      if (tag_state[i] == TAG_DROPPABLE) begin
        tag_state[i] = TAG_DISCARDED;
        discarded_hits++;
        close_ordinal(tag_ordinal[i]);
      end
    end
    for (int kind = 0; kind < 2; kind++) begin
      base[kind] = '0;
      invalidate(kind);
    end
  endfunction

  // RUN START
  function automatic void clear_cases();
    record_count = 0;
    hit_count = 0;
    phase_count = 0;
    override_count = 0;
    overrides.delete();
    warmup_hits = 0;
    for (int i = 0; i < MAX_PHASES; i++) begin
      phase_end[i] = 0;
      reset_delay[i] = 0;
      reset_length[i] = 0;
    end
    for (int i = 0; i < 65536; i++) begin
      tag_state[i] = TAG_FREE;
      tag_expected[i] = -1;
      tag_return_cycle[i] = 0;
    end
    accept_cycle = 0;
    line_checks = 0;
    lane1_alone = 0;
    lane1_beside_hit = 0;
    lane1_beside_config = 0;
    resident_checks = 0;
    first_open_ordinal = 0;
    resident_line.delete();
    resident_generation.delete();
    resident_cycle.delete();
    for (int i = 0; i < MAX_RECORDS; i++)
      ordinal_done[i] = 1'b0;
    line_generation.delete();
    line_request.delete();
    for (int kind = 0; kind < 2; kind++) begin
      base[kind] = '0;
      generation[kind] = 0;
      invalidated[kind] = 0;
      settle_ordinal[kind] = 0;
    end
    for (int i = 0; i < 65536; i++) begin
      tag_ordinal[i] = -1;
      check_armed[i][0] = 1'b0;
      check_armed[i][1] = 1'b0;
    end
    accepted_hits = 0;
    returned_hits = 0;
    discarded_hits = 0;
    outstanding_hits = 0;
  endfunction

endpackage
