// Arithmetic pipeline of the finish partition: P = O + t*D, N = (P - C) / w.
module hau_finish_pipe
  import hau_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       advance,          // every stage moves on
  input  logic                       pick_valid,
  input  logic [BRES_W-1:1]          pick_record,      // bank result without its valid bit
  output logic                       park_read_valid,
  output logic [SLOT_W-1:0]          park_read_slot,
  input  logic [PARK_W-1:PK_TAG_LSB] park_data,        // parked record of the hit in stage 2
  output logic                       result_valid,
  output logic [RESULT_W-1:0]        result_data,
  output logic [SLOT_W-1:0]          result_slot
);

  // STAGE NUMBERS
  // The picked record enters stage 1, the register files are read on its way into stage 2,
  // and the parked fields are registered in stage 3. A value named for stage k is present
  // while its hit is in stage k.
  localparam int PARK_STAGE    = 3;
  localparam int PRODUCT_STAGE = PARK_STAGE + FP_MUL_LATENCY;      // t * D
  localparam int POINT_STAGE   = PRODUCT_STAGE + FP_ADD_LATENCY;   // P
  localparam int OFFSET_STAGE  = POINT_STAGE + FP_ADD_LATENCY;     // V = P - C
  localparam int RECIP_STAGE   = 1 + RECIP_LATENCY;                // 1 / w
  localparam int SCALE_STAGE   = OFFSET_STAGE > RECIP_STAGE ? OFFSET_STAGE : RECIP_STAGE;
  localparam int LAST_STAGE    = SCALE_STAGE + FP_MUL_LATENCY;     // N, result record

  localparam logic [31:0] FLOAT_ONE = 32'h3F80_0000;
  localparam int CARRY_W = 32 + 96 + SLOT_W;                       // attr, T, slot

  // STAGE VALIDS AND CLOCK GATES
  logic [LAST_STAGE:1] valid_q;
  logic [LAST_STAGE:1] load;
  logic [LAST_STAGE:1] stage_clk;

  assign load = {valid_q[LAST_STAGE-1:1], pick_valid} & {LAST_STAGE{advance}};

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= '0;
    else if (advance)
      valid_q <= {valid_q[LAST_STAGE-1:1], pick_valid};
  end

  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : stage_gate
    hau_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[stage]),
      .test_enable (scan_en),
      .gclk        (stage_clk[stage])
    );
  end

  // STAGE 1: PICKED RECORD
  logic [BRES_W-1:1] picked_q;

  always_ff @(posedge stage_clk[1]) begin
    picked_q <= pick_record;
  end

  assign park_read_valid = advance && valid_q[1];
  assign park_read_slot = picked_q[BR_SLOT_LSB +: SLOT_W];

  // STAGE 3: PARKED FIELDS
  logic [PARK_W-1:PK_TAG_LSB] park_fields_q;

  always_ff @(posedge stage_clk[PARK_STAGE]) begin
    park_fields_q <= park_data;
  end

  // CARRIED FIELDS
  logic [CARRY_W-1:0] carry_first;
  logic [CARRY_W-1:0] carry_last;
  logic [95:0]        curve_point;
  logic [95:0]        origin;
  logic [15:0]        tag;

  assign carry_first = {picked_q[BR_ATTR_LSB +: 32], picked_q[BR_T_LSB +: 96], picked_q[BR_SLOT_LSB +: SLOT_W]};

  hau_finish_delay #(.WIDTH(CARRY_W), .STAGES(LAST_STAGE), .FROM(1), .TO(LAST_STAGE)) u_carry (
    .stage_clk (stage_clk),
    .in        (carry_first),
    .out       (carry_last)
  );

  hau_finish_delay #(.WIDTH(96), .STAGES(LAST_STAGE), .FROM(1), .TO(POINT_STAGE)) u_curve_point (
    .stage_clk (stage_clk),
    .in        (picked_q[BR_C_LSB +: 96]),
    .out       (curve_point)
  );

  hau_finish_delay #(.WIDTH(96), .STAGES(LAST_STAGE), .FROM(PARK_STAGE), .TO(PRODUCT_STAGE)) u_origin (
    .stage_clk (stage_clk),
    .in        (park_fields_q[PK_ORG_LSB +: 96]),
    .out       (origin)
  );

  hau_finish_delay #(.WIDTH(16), .STAGES(LAST_STAGE), .FROM(PARK_STAGE), .TO(LAST_STAGE)) u_tag (
    .stage_clk (stage_clk),
    .in        (park_fields_q[PK_TAG_LSB +: 16]),
    .out       (tag)
  );

  // HIT POINT AND OFFSET
  logic [95:0] product;
  logic [95:0] point;
  logic [95:0] point_last;
  logic [95:0] offset;
  logic [95:0] offset_scaled_in;

  for (genvar axis = 0; axis < 3; axis++) begin : axis_point
    hau_fp_mul u_product (
      .clk (clk),
      .en  (advance),
      .a   (park_fields_q[PK_T_LSB +: 32]),
      .b   (park_fields_q[PK_DIR_LSB + 32*axis +: 32]),
      .y   (product[32*axis +: 32])
    );

    hau_fp_add u_point (
      .clk (clk),
      .en  (advance),
      .a   (origin[32*axis +: 32]),
      .b   (product[32*axis +: 32]),
      .y   (point[32*axis +: 32])
    );

    hau_fp_add u_offset (
      .clk (clk),
      .en  (advance),
      .a   (point[32*axis +: 32]),
      .b   ({~curve_point[32*axis + 31], curve_point[32*axis +: 31]}),
      .y   (offset[32*axis +: 32])
    );
  end

  hau_finish_delay #(.WIDTH(96), .STAGES(LAST_STAGE), .FROM(POINT_STAGE), .TO(LAST_STAGE)) u_point_carry (
    .stage_clk (stage_clk),
    .in        (point),
    .out       (point_last)
  );

  hau_finish_delay #(.WIDTH(96), .STAGES(LAST_STAGE), .FROM(OFFSET_STAGE), .TO(SCALE_STAGE)) u_offset_carry (
    .stage_clk (stage_clk),
    .in        (offset),
    .out       (offset_scaled_in)
  );

  // RECIPROCAL OF THE RADIUS
  // Where the radius takes the bypass the factor is 1.0 instead of 1/w. V * 1.0 equals V for
  // every value the adder produces (no denormals, canonical NaN), so N = V needs no mux of its own.
  logic [31:0] reciprocal;
  logic        bypass;
  logic [31:0] factor;
  logic [31:0] factor_scaled_in;

  hau_recip u_reciprocal (
    .clk    (clk),
    .en     (advance),
    .w      (picked_q[BR_W_LSB +: 32]),
    .r      (reciprocal),
    .bypass (bypass)
  );

  assign factor = bypass ? FLOAT_ONE : reciprocal;

  hau_finish_delay #(.WIDTH(32), .STAGES(LAST_STAGE), .FROM(RECIP_STAGE), .TO(SCALE_STAGE)) u_factor_carry (
    .stage_clk (stage_clk),
    .in        (factor),
    .out       (factor_scaled_in)
  );

  // NORMAL
  logic [95:0] normal;

  for (genvar axis = 0; axis < 3; axis++) begin : axis_normal
    hau_fp_mul u_scale (
      .clk (clk),
      .en  (advance),
      .a   (offset_scaled_in[32*axis +: 32]),
      .b   (factor_scaled_in),
      .y   (normal[32*axis +: 32])
    );
  end

  // RESULT RECORD
  assign result_valid = valid_q[LAST_STAGE];
  assign result_slot = carry_last[SLOT_W-1:0];
  assign result_data[RS_TAG_LSB +: 16] = tag;
  assign result_data[RS_POINT_LSB +: 96] = point_last;
  assign result_data[RS_NORMAL_LSB +: 96] = normal;
  assign result_data[RS_TANGENT_LSB +: 96] = carry_last[SLOT_W +: 96];
  assign result_data[RS_ATTR_LSB +: 32] = carry_last[SLOT_W + 96 +: 32];

endmodule
