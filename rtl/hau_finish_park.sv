// Parking store for the rays of hits in flight, two halves of four register files.
module hau_finish_park
  import hau_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [PARK_W-1:0]          park_a_in,
  input  logic [PARK_W-1:0]          park_b_in,
  input  logic                       read_valid,
  input  logic [SLOT_W-1:0]          read_slot,
  output logic [PARK_W-1:PK_TAG_LSB] read_data   // valid in the cycle after the read
);

  localparam int WORD_W = 64;
  localparam int PARTS = 4;
  localparam int INDEX_W = SLOT_W - 1;

  // LANE INPUT REGISTERS
  logic [1:0][PARK_W-1:0]          lane;
  logic [1:0]                      lane_valid_q;
  logic [1:0][INDEX_W-1:0]         lane_index_q;
  logic [1:0][PARK_W-1:PK_TAG_LSB] lane_data_q;

  assign lane[0] = park_a_in;
  assign lane[1] = park_b_in;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid_q <= '0;
    else
      lane_valid_q <= {lane[1][PK_VALID], lane[0][PK_VALID]};
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      lane_index_q[half] <= lane[half][PK_SLOT_LSB +: INDEX_W];
      lane_data_q[half] <= lane[half][PARK_W-1:PK_TAG_LSB];
    end
  end

  // REGISTER FILES
  // Each half stores {16'b0, park record bits 247:8} across four 64-bit words.
  logic [1:0][PARTS*WORD_W-1:0] write_word;
  logic [1:0][PARTS*WORD_W-1:0] read_word;
  logic [1:0]                   read_enable;

  for (genvar half = 0; half < 2; half++) begin : store
    assign write_word[half] = {(PARTS*WORD_W - PARK_DATA_W)'(0), lane_data_q[half]};
    assign read_enable[half] = read_valid && read_slot[SLOT_W-1] == 1'(half);

    for (genvar part = 0; part < PARTS; part++) begin : file
      hau_rf_64x64 u_file (
        .clk   (clk),
        .wen   (lane_valid_q[half]),
        .waddr (lane_index_q[half]),
        .wdata (write_word[half][part*WORD_W +: WORD_W]),
        .ren   (read_enable[half]),
        .raddr (read_slot[INDEX_W-1:0]),
        .rdata (read_word[half][part*WORD_W +: WORD_W])
      );
    end
  end

  // READ HALF SELECT
  // The register files hold their output until the next read, so the half of the last read selects.
  logic read_half_q;

  always_ff @(posedge clk) begin
    if (read_valid)
      read_half_q <= read_slot[SLOT_W-1];
  end

  assign read_data = read_word[read_half_q][PARK_DATA_W-1:0];

  // ASSERTIONS
  // unread_q marks slots written and not yet read. Only the assertions read it.
  logic [SLOTS-1:0] unread_q;
  logic [SLOTS-1:0] unread_next;

  always_comb begin
    unread_next = unread_q;
    if (read_valid)
      unread_next[read_slot] = 1'b0;
    for (int half = 0; half < 2; half++) begin
      if (lane_valid_q[half])
        unread_next[{1'(half), lane_index_q[half]}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      unread_q <= '0;
    else
      unread_q <= unread_next;
  end

  read_before_park: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !read_valid || unread_q[read_slot])
    else $error("parking slot %0d read before its park write", read_slot);

  park_over_unread_a: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !lane_valid_q[0] || !unread_q[{1'b0, lane_index_q[0]}])
    else $error("parking slot %0d written again before its read", lane_index_q[0]);

  park_over_unread_b: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !lane_valid_q[1] || !unread_q[{1'b1, lane_index_q[1]}])
    else $error("parking slot %0d written again before its read", 64 + lane_index_q[1]);

  lane_a_half: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !park_a_in[PK_VALID] || !park_a_in[PK_SLOT_LSB + SLOT_W - 1])
    else $error("park lane A carries a slot of half B");

  lane_b_half: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !park_b_in[PK_VALID] || park_b_in[PK_SLOT_LSB + SLOT_W - 1])
    else $error("park lane B carries a slot of half A");

endmodule
