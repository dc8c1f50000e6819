// Finish partition: hit point, normal and the result port.
module hau_finish
  import hau_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_en,
  input  logic                          scan_en,
  input  logic [FINISH_SCAN_CHAINS-1:0] scan_in,
  output logic [FINISH_SCAN_CHAINS-1:0] scan_out,
  input  logic [BRES_W-1:0]             bres0_in,
  input  logic [BRES_W-1:0]             bres1_in,
  input  logic [BRES_W-1:0]             bres2_in,
  input  logic [BRES_W-1:0]             bres3_in,
  output logic [3:0]                    rescr_out,
  input  logic [PARK_W-1:0]             park_a_in,
  input  logic [PARK_W-1:0]             park_b_in,
  output logic [REL_W-1:0]              rel_out,
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [RESULT_W-1:0]           res_data
);

  // RESET STAGES 3 AND 4
  logic reset_stage3_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_stage3_n <= rst_n;
    reset_n <= reset_stage3_n;
  end

  // SCAN
  // Chains are stitched in layout; scan_in is read there.
  assign scan_out = '0;

  // INPUT FIFOS
  logic [3:0][BRES_W-1:0] bank_result;
  logic [3:0][BRES_W-1:0] head;
  logic [3:0]             head_valid;
  logic [3:0]             pop;

  assign bank_result[0] = bres0_in;
  assign bank_result[1] = bres1_in;
  assign bank_result[2] = bres2_in;
  assign bank_result[3] = bres3_in;

  for (genvar bank = 0; bank < 4; bank++) begin : bank_fifo
    hau_finish_fifo u_fifo (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .bank_result (bank_result[bank]),
      .pop         (pop[bank]),
      .head        (head[bank]),
      .credit      (rescr_out[bank])
    );

    assign head_valid[bank] = head[bank][BR_VALID];
  end

  // ROUND-ROBIN PICK
  // Bank b wins when it holds a result and every bank from the priority bank up to b holds none.
  logic [3:0]        priority_q;    // one-hot, the bank that goes first
  logic [3:0]        grant;
  logic              advance;
  logic              pick;
  logic [BRES_W-1:1] picked;

  always_comb begin
    logic clear;
    for (int bank = 0; bank < 4; bank++) begin
      grant[bank] = 1'b0;
      for (int first = 0; first < 4; first++) begin
        clear = 1'b1;
        for (int step = 0; step < 4; step++) begin
          if (step < (bank - first + 4) % 4)
            clear = clear && !head_valid[(first + step) % 4];
        end
        grant[bank] = grant[bank] || (priority_q[first] && clear);
      end
      grant[bank] = grant[bank] && head_valid[bank];
    end
  end

  always_comb begin
    picked = '0;
    for (int bank = 0; bank < 4; bank++) begin
      picked = picked | (head[bank][BRES_W-1:1] & {(BRES_W-1){grant[bank]}});
    end
  end

  assign pick = advance && head_valid != '0;
  assign pop = grant & {4{advance}};

  always_ff @(posedge clk) begin
    if (!reset_n)
      priority_q <= 4'b0001;
    else if (pick)
      priority_q <= {grant[2:0], grant[3]};
  end

  // PARKING STORE
  logic                         park_read_valid;
  logic [SLOT_W-1:0]            park_read_slot;
  logic [PARK_W-1:PK_TAG_LSB]   park_data;

  hau_finish_park u_park (
    .clk        (clk),
    .rst_n      (reset_n),
    .park_a_in  (park_a_in),
    .park_b_in  (park_b_in),
    .read_valid (park_read_valid),
    .read_slot  (park_read_slot),
    .read_data  (park_data)
  );

  // ARITHMETIC PIPELINE
  logic                result_valid;
  logic [RESULT_W-1:0] result_data;
  logic [SLOT_W-1:0]   result_slot;

  hau_finish_pipe u_pipe (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .pick_valid      (pick),
    .pick_record     (picked),
    .park_read_valid (park_read_valid),
    .park_read_slot  (park_read_slot),
    .park_data       (park_data),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_slot     (result_slot)
  );

  // RESULT PORT
  hau_finish_result u_result (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .port_en      (port_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_slot  (result_slot),
    .advance      (advance),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .rel_out      (rel_out)
  );

endmodule
