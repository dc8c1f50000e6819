// Input register and credit-controlled FIFO for the results of one bank.
module hau_finish_fifo
  import hau_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [BRES_W-1:0] bank_result,
  input  logic              pop,
  output logic [BRES_W-1:0] head,         // oldest entry, valid in bit BR_VALID
  output logic              credit
);

  localparam int DEPTH = FINISH_FIFO_DEPTH;
  localparam int COUNT_W = 4;             // holds 0 to DEPTH

  // INPUT REGISTER
  logic                input_valid_q;
  logic [BRES_W-1:1]   input_record_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid_q <= 1'b0;
    else
      input_valid_q <= bank_result[BR_VALID];
  end

  always_ff @(posedge clk) begin
    input_record_q <= bank_result[BRES_W-1:1];
  end

  // ENTRIES
  // Both pointers are one-hot, so the head is an AND-OR of the entries.
  logic [DEPTH-1:0]   write_select_q;
  logic [DEPTH-1:0]   read_select_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;
  logic               not_empty_q;
  logic [BRES_W-1:1]  entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : entry_store
    logic              entry_clk;
    logic [BRES_W-1:1] entry_q;

    hau_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_valid_q && write_select_q[index]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= input_record_q;
    end

    assign entry[index] = entry_q;
  end

  always_comb begin
    head[BRES_W-1:1] = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head[BRES_W-1:1] = head[BRES_W-1:1] | (entry[index] & {(BRES_W-1){read_select_q[index]}});
    end
  end

  assign head[BR_VALID] = not_empty_q;

  // POINTERS AND CREDIT
  assign count_next = count_q + COUNT_W'(input_valid_q) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= DEPTH'(1);
      read_select_q <= DEPTH'(1);
      count_q <= '0;
      not_empty_q <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (input_valid_q)
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      if (pop)
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      count_q <= count_next;
      not_empty_q <= count_next != '0;
      credit <= pop;
    end
  end

  // ASSERTIONS
  fifo_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !input_valid_q || count_q < COUNT_W'(DEPTH) || pop)
    else $error("finish FIFO written while full");

  fifo_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pop || head[BR_VALID])
    else $error("finish FIFO popped while empty");

endmodule
