// Hit queue of one bank, written straight from its row hit bus.
module hau_bank_hit_queue
  import hau_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bank_column,
  input  logic [HITBUS_W-1:0] hit_in,
  input  logic                pop,
  output logic [HITBUS_W-1:0] head,          // hit bus layout, valid while the queue holds an entry
  output logic                credit_pulse
);

  localparam int POINTER_W = $clog2(HIT_QUEUE_DEPTH);
  localparam int STORED_W  = HITBUS_W - HB_SLOT_LSB;

  logic [STORED_W-1:0]  fields_q [HIT_QUEUE_DEPTH];
  logic                 config_q [HIT_QUEUE_DEPTH];
  logic [POINTER_W:0]   write_pointer_q;    // top bit flips on each wrap
  logic [POINTER_W:0]   read_pointer_q;
  logic                 empty;
  logic                 full;
  logic                 single;
  logic                 accept;
  logic                 head_load;
  logic                 head_clk;
  logic [STORED_W-1:0]  head_fields_q;
  logic                 head_config_q;
  logic                 credit_q;

  // WRITE
  // The entry at the write pointer loads the hit bus on every edge, and an accepted hit keeps it by
  // moving the pointer. This keeps the pin-timed accept off the gate enables. A full queue rewrites
  // the entry of the head, which is never read again because the head register holds its copy.
  assign accept = hit_in[HB_VALID] && (hit_in[HB_CONFIG] || hit_in[HB_COLUMN] == bank_column);

  for (genvar entry = 0; entry < HIT_QUEUE_DEPTH; entry++) begin : g_entry
    logic                entry_write;
    logic                entry_clk;
    logic [STORED_W-1:0] entry_fields_q;
    logic                entry_config_q;

    assign entry_write = write_pointer_q[POINTER_W-1:0] == POINTER_W'(entry);

    hau_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_fields_q <= hit_in[HITBUS_W-1:HB_SLOT_LSB];
      entry_config_q <= hit_in[HB_CONFIG];
    end

    assign fields_q[entry] = entry_fields_q;
    assign config_q[entry] = entry_config_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      if (accept) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
    end
  end

  assign empty  = write_pointer_q == read_pointer_q;
  assign full   = write_pointer_q == {!read_pointer_q[POINTER_W], read_pointer_q[POINTER_W-1:0]};
  assign single = write_pointer_q == read_pointer_q + 1'b1;

  // HEAD REGISTER
  // A copy of the oldest entry, so that the array address of a lookup starts at a register. It loads
  // the following entry on a pop, or the incoming hit when that becomes the oldest. While the queue
  // is empty it follows the hit bus on every edge, again to keep accept off the gate enable.
  logic [POINTER_W-1:0] following;

  assign following = read_pointer_q[POINTER_W-1:0] + 1'b1;
  assign head_load = pop || empty;

  hau_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop && !single) begin
      head_fields_q <= fields_q[following];
      head_config_q <= config_q[following];
    end else begin
      head_fields_q <= hit_in[HITBUS_W-1:HB_SLOT_LSB];
      head_config_q <= hit_in[HB_CONFIG];
    end
  end

  assign head = {head_fields_q, 1'b0, head_config_q, !empty};

  // OWN CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop;
    end
  end

  assign credit_pulse = credit_q;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(accept && full))
    else $error("hit queue written while full");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && empty))
    else $error("hit queue popped while empty");

endmodule
