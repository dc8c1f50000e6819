// Distributor: steers intake records onto the two row buses and park lanes.
module hau_top_distributor
  import hau_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  // intake FIFO head
  input  logic                oldest_valid,
  input  logic                oldest_kind,
  input  logic                oldest_drop,
  input  logic [1:0]          oldest_bank,
  input  logic [INTAKE_W-1:0] oldest_data,
  input  logic                second_valid,
  input  logic                second_kind,
  input  logic [1:0]          second_bank,
  input  logic [INTAKE_W-1:0] second_data,
  output logic [1:0]          pop_count,
  // hit queue credits, bit b for bank b
  input  logic [3:0]          credit_return,
  // slot release from the finish partition, {slot, valid}
  input  logic [REL_W-1:0]    release_in,
  // row buses and park lanes
  output logic [HITBUS_W-1:0] row_bus_north,
  output logic [HITBUS_W-1:0] row_bus_south,
  output logic [PARK_W-1:0]   park_lane_a,     // north row, slots 0-63
  output logic [PARK_W-1:0]   park_lane_b      // south row, slots 64-127
);

  localparam int CREDIT_W = $clog2(HIT_QUEUE_DEPTH + 1);
  localparam int CONFIG_W = 2 + 1 + 1 + LINE_ADDR_W;    // opcode, inv_seg, inv_attr, base
  localparam int ROW_HALF_BIT = HB_SLOT_LSB + SLOT_W - 1;
  localparam int PARK_HALF_BIT = PK_SLOT_LSB + SLOT_W - 1;

  logic [CREDIT_W-1:0] credit [4];
  logic [3:0]          credit_ok;
  logic                slot_valid [2];
  logic [5:0]          slot_index [2];
  logic                release_valid_q;
  logic [SLOT_W-1:0]   release_slot_q;

  logic                oldest_row;
  logic                second_row;
  logic                oldest_hit;
  logic                oldest_config;
  logic                oldest_dropped;
  logic                oldest_hit_go;
  logic                config_go;
  logic                second_hit_go;
  logic                oldest_leaves;
  logic [3:0]          bank_send;
  logic [1:0]          row_hit_send;
  logic [1:0]          row_take_second;

  logic [INTAKE_W-1:0] row_record [2];
  logic [HITBUS_W-1:0] row_payload [2];
  logic [PARK_W-1:0]   park_payload [2];
  logic [1:0]                         row_valid_q;
  logic [ROW_HALF_BIT-1:1]            row_low_q [2];
  logic [HITBUS_W-1:ROW_HALF_BIT+1]   row_high_q [2];
  logic [1:0]                         park_valid_q;
  logic [PARK_HALF_BIT-1:1]           park_low_q [2];
  logic [PARK_W-1:PARK_HALF_BIT+1]    park_high_q [2];

  // HEAD RECORD ROWS
  assign oldest_row = oldest_bank[1];
  assign second_row = second_bank[1];

  // DECISION
  // The decision reads only registers (the intake keys, the credit counters and the slot
  // candidates), so it settles early and the row bus registers are reached in the cycle.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_ok[b] = credit[b] != '0;
    end
  end

  assign oldest_hit = oldest_valid && !oldest_kind;
  assign oldest_config = oldest_valid && oldest_kind && !oldest_drop;
  assign oldest_dropped = oldest_valid && oldest_drop;
  assign oldest_hit_go = oldest_hit && credit_ok[oldest_bank] && slot_valid[oldest_row];
  assign config_go = oldest_config && (&credit_ok);
  assign oldest_leaves = oldest_hit_go || config_go || oldest_dropped;
  assign second_hit_go = oldest_hit_go && second_valid && !second_kind
                         && second_row != oldest_row
                         && credit_ok[second_bank] && slot_valid[second_row];
  assign pop_count = {1'b0, oldest_leaves} + {1'b0, second_hit_go};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_send[b] = config_go
                     || (oldest_hit_go && oldest_bank == 2'(b))
                     || (second_hit_go && second_bank == 2'(b));
    end
    for (int r = 0; r < 2; r++) begin
      row_hit_send[r] = (oldest_hit_go && oldest_row == 1'(r))
                        || (second_hit_go && second_row == 1'(r));
      row_take_second[r] = !oldest_kind && oldest_row != 1'(r);
    end
  end

  // ROW BUS AND PARK LANE RECORDS
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_record[r] = row_take_second[r] ? second_data : oldest_data;

      row_payload[r] = '0;
      row_payload[r][HB_CONFIG] = row_record[r][IN_KIND];
      row_payload[r][HB_COLUMN] = row_record[r][IN_SEG_LSB];
      row_payload[r][HB_SLOT_LSB +: SLOT_W - 1] = slot_index[r];
      row_payload[r][HB_SEG_LSB +: 30] = row_record[r][IN_SEG_LSB + 2 +: 30];
      row_payload[r][HB_STRAND_LSB +: 27] = row_record[r][IN_STRAND_LSB +: 27];
      row_payload[r][HB_ASEL_LSB +: 4] = row_record[r][IN_ASEL_LSB +: 4];
      row_payload[r][HB_U_LSB +: 32] = row_record[r][IN_U_LSB +: 32];
      if (row_record[r][IN_KIND]) begin
        row_payload[r][HB_SEG_LSB +: CONFIG_W] = row_record[r][CFG_OP_LSB +: CONFIG_W];
      end

      park_payload[r] = '0;
      park_payload[r][PK_SLOT_LSB +: SLOT_W - 1] = slot_index[r];
      park_payload[r][PK_TAG_LSB +: 16] = row_record[r][IN_TAG_LSB +: 16];
      park_payload[r][PK_T_LSB +: 32] = row_record[r][IN_T_LSB +: 32];
      park_payload[r][PK_ORG_LSB +: 96] = row_record[r][IN_ORG_LSB +: 96];
      park_payload[r][PK_DIR_LSB +: 96] = row_record[r][IN_DIR_LSB +: 96];
    end
  end

  // ROW BUS AND PARK LANE REGISTERS
  // The half bit of the slot is fixed by the row, so it is left out of the registers.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (row_hit_send[r] || config_go) begin
        row_low_q[r] <= row_payload[r][ROW_HALF_BIT-1:1];
        row_high_q[r] <= row_payload[r][HITBUS_W-1:ROW_HALF_BIT+1];
      end
      if (row_hit_send[r]) begin
        park_low_q[r] <= park_payload[r][PARK_HALF_BIT-1:1];
        park_high_q[r] <= park_payload[r][PARK_W-1:PARK_HALF_BIT+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= '0;
      park_valid_q <= '0;
    end else begin
      row_valid_q <= row_hit_send | {2{config_go}};
      park_valid_q <= row_hit_send;
    end
  end

  assign row_bus_north = {row_high_q[0], 1'b0, row_low_q[0], row_valid_q[0]};
  assign row_bus_south = {row_high_q[1], 1'b1, row_low_q[1], row_valid_q[1]};
  assign park_lane_a = {park_high_q[0], 1'b0, park_low_q[0], park_valid_q[0]};
  assign park_lane_b = {park_high_q[1], 1'b1, park_low_q[1], park_valid_q[1]};

  // HIT QUEUE CREDITS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(HIT_QUEUE_DEPTH);
      end else begin
        credit[b] <= credit[b] + CREDIT_W'(credit_return[b]) - CREDIT_W'(bank_send[b]);
      end
    end
  end

  // SLOT RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= release_in[0];
    end
  end

  always_ff @(posedge clk) begin
    release_slot_q <= release_in[REL_W-1:1];
  end

  // SLOT ALLOCATORS
  for (genvar h = 0; h < 2; h++) begin : g_half
    hau_top_slots u_slots (
      .clk           (clk),
      .rst_n         (rst_n),
      .free_valid    (slot_valid[h]),
      .free_index    (slot_index[h]),
      .allocate      (row_hit_send[h]),
      .release_valid (release_valid_q && release_slot_q[SLOT_W-1] == 1'(h)),
      .release_index (release_slot_q[SLOT_W-2:0])
    );
  end

  // CHECKS
  for (genvar b = 0; b < 4; b++) begin : g_check
    property send_needs_credit;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        bank_send[b] |-> credit[b] != '0;
    endproperty
    assert property (send_needs_credit);

    property credit_bounded;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        credit[b] <= CREDIT_W'(HIT_QUEUE_DEPTH);
    endproperty
    assert property (credit_bounded);
  end

endmodule
