// De Casteljau evaluator of one cubic segment per period on a fixed schedule of lerp lanes.
module hau_evaluator
  import hau_pkg::*;
#(
  parameter int LERP_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         start_ready,
  input  logic         start_valid,
  input  logic [511:0] start_points,
  input  logic [31:0]  start_u,
  input  logic [31:0]  start_attr,
  input  logic [6:0]   start_slot,
  output logic         done_valid,
  output logic [95:0]  done_c,
  output logic [95:0]  done_t,
  output logic [31:0]  done_w,
  output logic [31:0]  done_attr,
  output logic [6:0]   done_slot
);

  localparam int PERIOD = 24 / LERP_LANES;
  localparam int U_DELAY = FP_ADD_LATENCY;
  localparam int D_LATENCY = 2 + FP_ADD_LATENCY;
  localparam int R_LATENCY = 1 + 2 * FP_ADD_LATENCY + FP_MUL_LATENCY;

  // SCHEDULE
  // Entry [c][k] places the lerp of coordinate c (x, y, z, r) that computes Q0, Q1, Q2, R0, R1 or
  // S (k = 0 to 5). Rows are listed from r down to x, and each row from S down to Q0. The offset
  // counts cycles from the start cycle. Offset modulo PERIOD and lane are unique, so every lane
  // holds exactly one lerp in each phase. The offsets rest on a lane latency of 10 cycles and
  // keep three rules:
  // - Q lerps issue within the first period, while the control points are held.
  // - A lerp issues 11 to 10 + PERIOD cycles after each lerp it reads, so that one register per
  //   value suffices with a new hit every period.
  // - The last S result of a hit lands before the next hit overwrites its first tangent.
  typedef logic [3:0][5:0][7:0] offset_table_t;
  typedef logic [3:0][5:0][1:0] lane_table_t;

  localparam offset_table_t OFFSETS_1 = {
    {8'd40, 8'd24, 8'd20, 8'd12, 8'd8, 8'd4},
    {8'd39, 8'd23, 8'd19, 8'd11, 8'd7, 8'd3},
    {8'd38, 8'd22, 8'd18, 8'd10, 8'd6, 8'd2},
    {8'd37, 8'd21, 8'd17, 8'd9, 8'd5, 8'd1}
  };
  localparam lane_table_t LANES_1 = '0;

  localparam offset_table_t OFFSETS_2 = {
    {8'd35, 8'd24, 8'd20, 8'd6, 8'd4, 8'd2},
    {8'd34, 8'd21, 8'd19, 8'd5, 8'd3, 8'd1},
    {8'd35, 8'd24, 8'd20, 8'd6, 8'd4, 8'd2},
    {8'd34, 8'd21, 8'd19, 8'd5, 8'd3, 8'd1}
  };
  localparam lane_table_t LANES_2 = {
    {2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1},
    {2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1},
    {2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0},
    {2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0}
  };

  // The radius shares the three lanes, one lerp of each level on each lane.
  localparam offset_table_t OFFSETS_3 = {
    {8'd30, 8'd16, 8'd15, 8'd4, 8'd3, 8'd2},
    {8'd29, 8'd16, 8'd15, 8'd3, 8'd2, 8'd1},
    {8'd30, 8'd15, 8'd13, 8'd4, 8'd2, 8'd1},
    {8'd29, 8'd16, 8'd14, 8'd4, 8'd3, 8'd1}
  };
  localparam lane_table_t LANES_3 = {
    {2'd2, 2'd1, 2'd0, 2'd2, 2'd1, 2'd0},
    {2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2},
    {2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1},
    {2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0}
  };

  localparam offset_table_t OFFSETS_4 = {
    {8'd28, 8'd17, 8'd15, 8'd6, 8'd2, 8'd1},
    {8'd28, 8'd17, 8'd15, 8'd6, 8'd2, 8'd1},
    {8'd28, 8'd17, 8'd15, 8'd6, 8'd2, 8'd1},
    {8'd28, 8'd17, 8'd15, 8'd6, 8'd2, 8'd1}
  };
  localparam lane_table_t LANES_4 = {
    {2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3},
    {2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2},
    {2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1},
    {2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0}
  };

  localparam offset_table_t OFFSETS = LERP_LANES == 1 ? OFFSETS_1 :
                                      LERP_LANES == 2 ? OFFSETS_2 :
                                      LERP_LANES == 3 ? OFFSETS_3 : OFFSETS_4;
  localparam lane_table_t LANES = LERP_LANES == 1 ? LANES_1 :
                                  LERP_LANES == 2 ? LANES_2 :
                                  LERP_LANES == 3 ? LANES_3 : LANES_4;

  function automatic int offset_of(int coordinate, int level);
    return int'(OFFSETS[coordinate][level]);
  endfunction

  function automatic int lane_of(int coordinate, int level);
    return int'(LANES[coordinate][level]);
  endfunction

  localparam int LATENCY = EVAL_LATENCY(LERP_LANES);
  localparam int AGES = (LATENCY + PERIOD - 1) / PERIOD;
  localparam int DONE_AGE = (LATENCY - 1) / PERIOD;
  localparam logic [4:0] DONE_PHASE = 5'(LATENCY % PERIOD);

  // SCHEDULE CHECK
  function automatic int schedule_latency();
    int latest;
    latest = 0;
    for (int coordinate = 0; coordinate < 4; coordinate++) begin
      if (offset_of(coordinate, 5) > latest) begin
        latest = offset_of(coordinate, 5);
      end
    end
    return latest + R_LATENCY + 1;
  endfunction

  // A table that breaks the lane latency or the latency in the package stops elaboration. The
  // branch instantiates a module that does not exist, because the RTL may hold no system task.
  if (R_LATENCY != 10 || schedule_latency() != LATENCY) begin : g_schedule_mismatch
    hau_evaluator_schedule_does_not_fit u_schedule_check ();
  end

  function automatic logic [4:0] phase_of(int offset);
    return 5'(offset % PERIOD);
  endfunction

  function automatic int age_of(int offset);
    return (offset - 1) / PERIOD;
  endfunction

  // PHASE
  // Hits start on phase 0. With no hit in flight the schedule may restart at once.
  logic [4:0] phase;
  logic       active;
  logic       age_valid [AGES];

  always_comb begin
    active = 1'b0;
    for (int age = 0; age < AGES; age++) begin
      active = active | age_valid[age];
    end
  end

  assign start_ready = phase == 5'd0 || !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 5'd0;
    end else if (start_valid) begin
      phase <= 5'd1;
    end else if (!active || phase == 5'(PERIOD - 1)) begin
      phase <= 5'd0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // HITS IN FLIGHT
  // Entry k holds the hit that started k + 1 period boundaries ago.
  logic        shift_ages;
  logic [31:0] age_u [AGES];
  logic [31:0] age_attr [AGES];
  logic [6:0]  age_slot [AGES];

  assign shift_ages = start_valid || (active && phase == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int age = 0; age < AGES; age++) begin
        age_valid[age] <= 1'b0;
      end
    end else if (shift_ages) begin
      age_valid[0] <= start_valid;
      for (int age = 1; age < AGES; age++) begin
        age_valid[age] <= age_valid[age - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_ages) begin
      age_u[0] <= start_u;
      age_attr[0] <= start_attr;
      age_slot[0] <= start_slot;
      for (int age = 1; age < AGES; age++) begin
        age_u[age] <= age_u[age - 1];
        age_attr[age] <= age_attr[age - 1];
        age_slot[age] <= age_slot[age - 1];
      end
    end
  end

  // CONTROL POINTS
  // Held for one period from the start edge.
  logic         points_clk;
  logic [511:0] points_q;

  hau_clock_gate u_points_gate (
    .clk        (clk),
    .enable     (start_valid),
    .test_enable(scan_en),
    .gclk       (points_clk)
  );

  always_ff @(posedge points_clk) begin
    points_q <= start_points;
  end

  // LANE OPERANDS
  logic [31:0] stored [4][5];
  logic [31:0] lane_a [LERP_LANES];
  logic [31:0] lane_b [LERP_LANES];
  logic [31:0] lane_u [LERP_LANES];
  logic [31:0] lane_d [LERP_LANES];
  logic [31:0] lane_r [LERP_LANES];

  always_comb begin
    for (int lane = 0; lane < LERP_LANES; lane++) begin
      lane_a[lane] = 32'd0;
      lane_b[lane] = 32'd0;
      lane_u[lane] = 32'd0;
    end

    for (int coordinate = 0; coordinate < 4; coordinate++) begin
      for (int level = 0; level < 6; level++) begin
        if (phase == phase_of(offset_of(coordinate, level))) begin
          if (level < 3) begin
            lane_a[lane_of(coordinate, level)] = lane_a[lane_of(coordinate, level)] | points_q[128 * level + 32 * coordinate +: 32];
            lane_b[lane_of(coordinate, level)] = lane_b[lane_of(coordinate, level)] | points_q[128 * (level + 1) + 32 * coordinate +: 32];
          end else if (level < 5) begin
            lane_a[lane_of(coordinate, level)] = lane_a[lane_of(coordinate, level)] | stored[coordinate][level - 3];
            lane_b[lane_of(coordinate, level)] = lane_b[lane_of(coordinate, level)] | stored[coordinate][level - 2];
          end else begin
            lane_a[lane_of(coordinate, level)] = lane_a[lane_of(coordinate, level)] | stored[coordinate][3];
            lane_b[lane_of(coordinate, level)] = lane_b[lane_of(coordinate, level)] | stored[coordinate][4];
          end
        end

        if (phase == phase_of(offset_of(coordinate, level) + U_DELAY)) begin
          lane_u[lane_of(coordinate, level)] = lane_u[lane_of(coordinate, level)] | age_u[age_of(offset_of(coordinate, level) + U_DELAY)];
        end
      end
    end
  end

  // LANES
  logic lane_clk;

  hau_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gclk       (lane_clk)
  );

  for (genvar lane = 0; lane < LERP_LANES; lane++) begin : g_lane
    hau_lerp_lane u_lane (
      .clk(lane_clk),
      .en (1'b1),
      .a  (lane_a[lane]),
      .b  (lane_b[lane]),
      .u  (lane_u[lane]),
      .d  (lane_d[lane]),
      .r  (lane_r[lane])
    );
  end

  // LEVEL RESULTS
  // Q0, Q1, Q2, R0 and R1 of each coordinate, written on the phase on which they leave their lane.
  always_ff @(posedge clk) begin
    for (int coordinate = 0; coordinate < 4; coordinate++) begin
      for (int level = 0; level < 5; level++) begin
        if (phase == phase_of(offset_of(coordinate, level) + R_LATENCY)
            && age_valid[age_of(offset_of(coordinate, level) + R_LATENCY)]) begin
          stored[coordinate][level] <= lane_r[lane_of(coordinate, level)];
        end
      end
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    for (int coordinate = 0; coordinate < 3; coordinate++) begin
      if (phase == phase_of(offset_of(coordinate, 5) + R_LATENCY)
          && age_valid[age_of(offset_of(coordinate, 5) + R_LATENCY)]) begin
        done_c[32 * coordinate +: 32] <= lane_r[lane_of(coordinate, 5)];
      end
      if (phase == phase_of(offset_of(coordinate, 5) + D_LATENCY)
          && age_valid[age_of(offset_of(coordinate, 5) + D_LATENCY)]) begin
        done_t[32 * coordinate +: 32] <= lane_d[lane_of(coordinate, 5)];
      end
    end
    if (phase == phase_of(offset_of(3, 5) + R_LATENCY)
        && age_valid[age_of(offset_of(3, 5) + R_LATENCY)]) begin
      done_w <= lane_r[lane_of(3, 5)];
    end
  end

  assign done_valid = age_valid[DONE_AGE] && phase == DONE_PHASE;
  assign done_attr = age_attr[DONE_AGE];
  assign done_slot = age_slot[DONE_AGE];

endmodule
