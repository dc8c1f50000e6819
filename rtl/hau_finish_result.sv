// Result buffer, result port registers and slot release.
module hau_finish_result
  import hau_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                port_en,
  input  logic                result_valid,   // last pipeline stage
  input  logic [RESULT_W-1:0] result_data,
  input  logic [SLOT_W-1:0]   result_slot,
  output logic                advance,        // the pipeline may move on
  output logic                res_valid,
  input  logic                res_ready,
  output logic [RESULT_W-1:0] res_data,
  output logic [REL_W-1:0]    rel_out
);

  localparam int ENTRY_W = RESULT_W + SLOT_W;   // {slot, result record}

  logic               buffer_valid_q;
  logic               output_valid_q;
  logic [ENTRY_W-1:0] buffer_q;
  logic [ENTRY_W-1:0] output_q;
  logic               write;
  logic               leave;
  logic               load;

  // HANDSHAKE
  // The pipeline moves only while the buffer is empty, so a result that meets a full port
  // register always has a place. res_ready reaches only the output load and a few flops.
  // res_valid is a register of its own, loaded with the next output valid ANDed with port_en,
  // so the pin needs no gate after it.
  logic res_valid_q;
  logic output_valid_next;
  logic pending;
  logic may_load;

  assign advance = !buffer_valid_q;
  assign write = advance && result_valid;
  assign res_valid = res_valid_q;
  assign leave = res_valid_q && res_ready;
  assign load = !output_valid_q || leave;
  assign output_valid_next = load ? buffer_valid_q || write : output_valid_q;
  assign pending = buffer_valid_q || write;
  assign may_load = !output_valid_q || res_valid_q;

  // RESULT BUFFER
  // The buffer takes every result, also those that go straight on, to keep res_ready off its enable.
  logic buffer_clk;

  hau_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_q <= {result_slot, result_data};
  end

  // PORT REGISTERS
  // The gate opens from registers alone, whenever a load is possible. res_ready arrives from the pin
  // too late for a gate enable, so it selects the load at D instead, timed at the flops' own clock.
  // Behind an open gate a full port register always holds res_valid, so the select leaves it out.
  logic output_clk;
  logic output_select;

  assign output_select = res_ready || !output_valid_q;

  hau_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (may_load && pending),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_select) begin
      if (buffer_valid_q)
        output_q <= buffer_q;
      else
        output_q <= {result_slot, result_data};
    end
  end

  assign res_data = output_q[RESULT_W-1:0];

  // VALID FLAGS AND SLOT RELEASE
  logic              release_valid_q;
  logic [SLOT_W-1:0] release_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q <= 1'b0;
      output_valid_q <= 1'b0;
      res_valid_q <= 1'b0;
      release_valid_q <= 1'b0;
    end else begin
      if (load)
        buffer_valid_q <= 1'b0;
      else if (write)
        buffer_valid_q <= 1'b1;
      output_valid_q <= output_valid_next;
      res_valid_q <= output_valid_next && port_en;
      release_valid_q <= leave;
    end
  end

  always_ff @(posedge clk) begin
    release_slot_q <= output_q[RESULT_W +: SLOT_W];
  end

  assign rel_out = {release_slot_q, release_valid_q};

  // ASSERTIONS
  buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(write && !load) || !buffer_valid_q)
    else $error("finish result buffer written while full");

  buffer_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !buffer_valid_q || output_valid_q)
    else $error("finish result buffer holds a result behind an empty port register");

  pipeline_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(result_valid && !advance)
    || result_valid && result_data == $past(result_data) && result_slot == $past(result_slot))
    else $error("finish pipeline lost a result while held");

endmodule
