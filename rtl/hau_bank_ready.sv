// Ready buffer of one bank.
module hau_bank_ready
  import hau_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              load,                 // load the entry at the write pointer
  input  logic              write,                // and count it in
  input  logic [511:0]      write_points,
  input  logic [31:0]       write_attribute_word,
  input  logic [31:0]       write_u,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic              pop,
  output logic              head_valid,
  output logic [511:0]      head_points,
  output logic [31:0]       head_attribute_word,
  output logic [31:0]       head_u,
  output logic [SLOT_W-1:0] head_slot,
  output logic [1:0]        free
);

  localparam int DEPTH = 2;

  logic [511:0]      points_q         [DEPTH];
  logic [31:0]       attribute_word_q [DEPTH];
  logic [31:0]       u_q              [DEPTH];
  logic [SLOT_W-1:0] slot_q           [DEPTH];
  logic              write_pointer_q;
  logic              read_pointer_q;
  logic [1:0]        count_q;

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic              entry_load;
    logic              entry_clk;
    logic [511:0]      entry_points_q;
    logic [31:0]       entry_attribute_word_q;
    logic [31:0]       entry_u_q;
    logic [SLOT_W-1:0] entry_slot_q;

    assign entry_load = load && write_pointer_q == 1'(entry);

    hau_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_points_q         <= write_points;
      entry_attribute_word_q <= write_attribute_word;
      entry_u_q              <= write_u;
      entry_slot_q           <= write_slot;
    end

    assign points_q[entry]         = entry_points_q;
    assign attribute_word_q[entry] = entry_attribute_word_q;
    assign u_q[entry]              = entry_u_q;
    assign slot_q[entry]           = entry_slot_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      count_q         <= '0;
    end else begin
      if (write) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      count_q <= count_q + 2'(write) - 2'(pop);
    end
  end

  // HEAD
  assign head_valid          = count_q != '0;
  assign head_points         = points_q[read_pointer_q];
  assign head_attribute_word = attribute_word_q[read_pointer_q];
  assign head_u              = u_q[read_pointer_q];
  assign head_slot           = slot_q[read_pointer_q];
  assign free                = 2'(DEPTH) - count_q;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(load && count_q == 2'(DEPTH)))
    else $error("ready buffer loaded while full");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write && count_q == 2'(DEPTH)))
    else $error("ready buffer written while full");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && count_q == '0))
    else $error("ready buffer popped while empty");

endmodule
