// Line request path: per-bank request FIFOs, round-robin pick and the request port.
module hau_top_request
  import hau_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_en,
  input  logic                port_en_next,     // port_en one edge ahead
  // request buses, {req_data, valid}
  input  logic [REQBUS_W-1:0] bank0_request,
  input  logic [REQBUS_W-1:0] bank1_request,
  input  logic [REQBUS_W-1:0] bank2_request,
  input  logic [REQBUS_W-1:0] bank3_request,
  output logic [3:0]          credit_pulse,     // one per FIFO pop, bit b for bank b
  // port
  output logic                req_valid,
  input  logic                req_ready,
  output logic [REQ_W-1:0]    req_data
);

  logic [REQBUS_W-1:0] bank_request [4];
  logic [3:0]          head_valid;
  logic [REQ_W-1:0]    head_data [4];
  logic [3:0]          pop;
  logic [1:0]          last_grant;
  logic [1:0]          grant;
  logic                grant_valid;
  logic                push;
  logic [REQ_W-1:0]    push_data;
  logic                main_valid_q;
  logic                port_valid_q;
  logic [REQ_W-1:0]    main_data_q;
  logic                skid_valid_q;
  logic [REQ_W-1:0]    skid_data_q;
  logic                main_take;
  logic [3:0]          credit_pulse_q;

  // FIFOS
  assign bank_request[0] = bank0_request;
  assign bank_request[1] = bank1_request;
  assign bank_request[2] = bank2_request;
  assign bank_request[3] = bank3_request;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    hau_top_request_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .write      (bank_request[b][0]),
      .write_data (bank_request[b][REQBUS_W-1:1]),
      .head_valid (head_valid[b]),
      .head_data  (head_data[b]),
      .pop        (pop[b])
    );
  end

  // ROUND ROBIN
  always_comb begin
    grant = last_grant;
    grant_valid = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      if (!grant_valid && head_valid[last_grant + 2'(k)]) begin
        grant = last_grant + 2'(k);
        grant_valid = 1'b1;
      end
    end
  end

  // The pick depends on registers only, because an empty skid register is its ready.
  assign push = grant_valid && !skid_valid_q;
  assign push_data = head_data[grant];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pop[b] = push && grant == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (push) begin
      last_grant <= grant;
    end
  end

  // CREDIT PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse_q <= '0;
    end else begin
      credit_pulse_q <= pop;
    end
  end

  assign credit_pulse = credit_pulse_q;

  // PORT REGISTER WITH SKID
  // port_valid_q is main_valid_q ANDed with port_en, so req_valid comes straight from a
  // register.
  assign req_valid = port_valid_q;
  assign main_take = !main_valid_q || (port_en && req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (main_take) begin
      main_valid_q <= skid_valid_q || push;
      skid_valid_q <= 1'b0;
    end else if (push) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else if (main_take) begin
      port_valid_q <= (skid_valid_q || push) && port_en_next;
    end else begin
      port_valid_q <= main_valid_q && port_en_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_take) begin
      main_data_q <= skid_valid_q ? skid_data_q : push_data;
    end
  end

  // The skid data is loaded on every push, so only the main register waits for req_ready.
  always_ff @(posedge clk) begin
    if (push) begin
      skid_data_q <= push_data;
    end
  end

  assign req_data = main_data_q;

  // CHECKS
  property skid_never_overwritten;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      push |-> !skid_valid_q;
  endproperty
  assert property (skid_never_overwritten);

  property stalled_request_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !port_en)
      req_valid && !req_ready |=> req_valid && $stable(req_data);
  endproperty
  assert property (stalled_request_held);

endmodule
