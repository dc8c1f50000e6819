// Fill port register and the fill credits returned to the L1.
module hau_top_fill
  import hau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_en,
  input  logic                   port_en_next,  // port_en one edge ahead
  input  logic                   fill_valid,
  input  logic [FILL_ID_W-1:0]   fill_id,
  input  logic [FILL_DATA_W-1:0] fill_data,
  output logic                   fill_credit,
  output logic [FILLBUS_W-1:0]   fill_bus      // {data, id, valid} to both north banks
);

  localparam int OWED_W = $clog2(FILL_CREDITS + 2);

  logic                   valid_q;
  logic [FILL_ID_W-1:0]   id_q;
  logic [FILL_DATA_W-1:0] data_q;
  logic [OWED_W-1:0]      owed;
  logic [OWED_W-1:0]      pending;
  logic                   pulse_d;
  logic                   pulse_q;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fill_valid & port_en;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      id_q <= fill_id;
      data_q <= fill_data;
    end
  end

  assign fill_bus = {data_q, id_q, valid_q};

  // CREDITS
  // The initial grant and the return of a registered fill can fall in the same cycle,
  // so pulses are counted as owed and sent one per cycle. A pulse sent while port_en is
  // low is counted as sent but does not reach the pin.
  assign pending = owed + OWED_W'(valid_q);
  assign pulse_d = pending != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_W'(FILL_CREDITS);
      pulse_q <= 1'b0;
    end else begin
      owed <= pending - OWED_W'(pulse_d);
      pulse_q <= pulse_d && port_en_next;
    end
  end

  assign fill_credit = pulse_q;

  // CHECKS
  property owed_bounded;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      owed <= OWED_W'(FILL_CREDITS);
  endproperty
  assert property (owed_bounded);

endmodule
