// Four-entry in-order intake FIFO written from both intake lanes.
module hau_top_intake
  import hau_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_en_next,    // port_en one edge ahead
  input  logic                lane0_valid,
  output logic                lane0_ready,
  input  logic [INTAKE_W-1:0] lane0_data,
  input  logic                lane1_valid,
  output logic                lane1_ready,
  input  logic [INTAKE_W-1:0] lane1_data,
  output logic                oldest_valid,
  output logic                oldest_kind,
  output logic                oldest_drop,     // configuration that came on lane 1
  output logic [1:0]          oldest_bank,
  output logic [INTAKE_W-1:0] oldest_data,
  output logic                second_valid,
  output logic                second_kind,
  output logic [1:0]          second_bank,
  output logic [INTAKE_W-1:0] second_data,
  input  logic [1:0]          pop_count        // 0, 1 or 2 records leave
);

  localparam int DEPTH = 4;
  localparam int KEY_W = 4;                  // {bank, drop, kind}

  logic [INTAKE_W-1:0] entry_data [DEPTH];
  logic [KEY_W-1:0]    key [DEPTH];          // in age order, position 0 is the oldest
  logic [KEY_W-1:0]    shifted [DEPTH];
  logic [KEY_W-1:0]    first_key;
  logic [KEY_W-1:0]    second_key;
  logic [2:0]          key_base;
  logic [1:0]          head;
  logic [1:0]          tail;
  logic [2:0]          occupancy;
  logic [2:0]          occupancy_next;
  logic                ready_q;
  logic                port_ready_q;
  logic                accept0;
  logic                accept1;
  logic [1:0]          write_count;
  logic [1:0]          second_index;

  // HANDSHAKE
  assign lane0_ready = port_ready_q;
  assign lane1_ready = port_ready_q;
  assign accept0 = lane0_valid & lane0_ready;
  assign accept1 = lane1_valid & lane1_ready;
  assign write_count = {1'b0, accept0} + {1'b0, accept1};

  // ENTRY WRITE
  // The two entries at the tail are free whenever ready_q is high. They are written without
  // looking at the valids, and only the pointers count what was accepted.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (ready_q && 2'(e) == tail) begin
        entry_data[e] <= lane0_valid ? lane0_data : lane1_data;
      end else if (ready_q && 2'(e) == tail + 2'd1) begin
        entry_data[e] <= lane1_data;
      end
    end
  end

  // DISTRIBUTOR KEYS
  // Kind, lane 1 flag and bank of every record are also kept in a short shift queue in
  // age order, so the distributor reads the two oldest straight from registers.
  assign first_key = lane0_valid ? {lane0_data[IN_SEG_LSB +: 2], 1'b0, lane0_data[IN_KIND]}
                                 : {lane1_data[IN_SEG_LSB +: 2], lane1_data[IN_KIND], lane1_data[IN_KIND]};
  assign second_key = {lane1_data[IN_SEG_LSB +: 2], lane1_data[IN_KIND], lane1_data[IN_KIND]};
  assign key_base = occupancy - 3'(pop_count);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shifted[i] = key[i];
      if (pop_count == 2'd1 && i + 1 < DEPTH) begin
        shifted[i] = key[i + 1];
      end else if (pop_count == 2'd2 && i + 2 < DEPTH) begin
        shifted[i] = key[i + 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if ((accept0 || accept1) && 3'(i) == key_base) begin
        key[i] <= first_key;
      end else if (accept0 && accept1 && 3'(i) == key_base + 3'd1) begin
        key[i] <= second_key;
      end else begin
        key[i] <= shifted[i];
      end
    end
  end

  // POINTERS AND READY
  assign occupancy_next = occupancy + 3'(write_count) - 3'(pop_count);

  // ready_q enables the entry writes. port_ready_q is the same bit ANDed with port_en and
  // drives only the ports and the accept, so the pins come straight from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
      ready_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      head <= head + pop_count;
      tail <= tail + write_count;
      occupancy <= occupancy_next;
      ready_q <= occupancy_next <= 3'(DEPTH - 2);
      port_ready_q <= (occupancy_next <= 3'(DEPTH - 2)) && port_en_next;
    end
  end

  // HEAD RECORDS
  assign second_index = head + 2'd1;
  assign oldest_valid = occupancy != '0;
  assign oldest_kind = key[0][0];
  assign oldest_drop = key[0][1];
  assign oldest_bank = key[0][3:2];
  assign oldest_data = entry_data[head];
  assign second_valid = occupancy >= 3'd2;
  assign second_kind = key[1][0];
  assign second_bank = key[1][3:2];
  assign second_data = entry_data[second_index];

  // CHECKS
  property no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      occupancy + 3'(write_count) <= 3'(DEPTH);
  endproperty
  assert property (no_overflow);

  property keys_match_entries;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      oldest_valid |-> oldest_kind == oldest_data[IN_KIND] && oldest_bank == oldest_data[IN_SEG_LSB +: 2];
  endproperty
  assert property (keys_match_entries);

  property pop_within_occupancy;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      3'(pop_count) <= occupancy;
  endproperty
  assert property (pop_within_occupancy);

endmodule
