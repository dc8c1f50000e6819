module hau_tb_intake
  import hau_pkg::*;
  import hau_tb_pkg::*;
(
  input  logic                enable,          // offer records of the current phase
  input  int                  phase_limit,     // records below this index may be offered
  input  int                  gap_percent,     // chance of an idle cycle between offers
  input  int                  pair_percent,    // chance that a second hit joins on lane 1
  input  int                  lone_lane1_percent,
  output logic                intake0_valid,
  input  logic                intake0_ready,
  output logic [INTAKE_W-1:0] intake0_data,
  output logic                intake1_valid,
  input  logic                intake1_ready,
  output logic [INTAKE_W-1:0] intake1_data,
  output int                  next_record,     // first record not yet offered
  output logic                idle             // nothing offered or pending
);

  int lane0_index;
  int lane1_index;

  function automatic logic [INTAKE_W-1:0] junk();
    logic [INTAKE_W-1:0] value;
    for (int i = 0; i < INTAKE_W; i += 32)
      value[i +: 32] = $urandom;
    return value;
  endfunction

  initial begin
    intake0_valid = 1'b0;
    intake1_valid = 1'b0;
    intake0_data = '0;
    intake1_data = '0;
    next_record = 0;
    lane0_index = 0;
    lane1_index = 0;
  end

  assign idle = !intake0_valid && !intake1_valid;

  // Called by the bench on every rising edge.
  task automatic step();
    logic taken0;
    logic taken1;
    logic pending0;
    logic pending1;
    int   next;

    // HANDSHAKES
    taken0 = intake0_valid && intake0_ready;
    taken1 = intake1_valid && intake1_ready;
    if (taken1 && intake0_valid && !intake0_ready)
      fail("lane 1 accepted while the older record on lane 0 waits");
    if (taken0)
      note_accepted(records[lane0_index], 0);
    if (taken1)
      note_accepted(records[lane1_index], 1);
    if (taken1 && !record_is_hit(records[lane1_index]))
      note_lane1_config(taken0, records[lane0_index]);
    pending0 = intake0_valid && !taken0;
    pending1 = intake1_valid && !taken1;

    // NEW OFFERS
    // New records go out only when both lanes are free, so lane 0 always holds the older one.
    // A flagged configuration goes on lane 1, beside a record alone on lane 0 or by itself.
    next = next_record;
    if (!pending0 && !pending1) begin
      intake0_valid <= 1'b0;
      intake1_valid <= 1'b0;
      intake0_data <= junk();
      intake1_data <= junk();
      if (enable && next < phase_limit && ($urandom % 100) >= gap_percent) begin
        if (record_on_lane1(records[next])
            || (record_is_hit(records[next]) && ($urandom % 100) < lone_lane1_percent)) begin
          intake1_valid <= 1'b1;
          intake1_data <= records[next];
          lane1_index <= next;
          next++;
        end else begin
          intake0_valid <= 1'b1;
          intake0_data <= records[next];
          lane0_index <= next;
          next++;
          // A configuration always takes the next hit beside it on lane 1.
          if (next < phase_limit && (record_on_lane1(records[next])
              || (record_is_hit(records[next])
                  && (!record_is_hit(records[next - 1]) || ($urandom % 100) < pair_percent)))) begin
            intake1_valid <= 1'b1;
            intake1_data <= records[next];
            lane1_index <= next;
            next++;
          end
        end
      end
    end else if (!pending0) begin
      intake0_valid <= 1'b0;
      intake0_data <= junk();
    end else if (!pending1) begin
      intake1_valid <= 1'b0;
      intake1_data <= junk();
    end
    next_record <= next;
  endtask

endmodule
