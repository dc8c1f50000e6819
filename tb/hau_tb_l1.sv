module hau_tb_l1
  import hau_pkg::*;
  import hau_tb_pkg::*;
(
  input  logic                   rst_n,           // the unit's reset, as driven on its pin
  input  int                     ready_percent,   // chance that req_ready is high in a cycle
  input  int                     delay_min,       // cycles from request to fill
  input  int                     delay_max,
  input  logic                   stray_fills,     // junk fills during reset and one right after it
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [REQ_W-1:0]       req_data,
  output logic                   fill_valid,
  output logic [FILL_ID_W-1:0]   fill_id,
  output logic [FILL_DATA_W-1:0] fill_data,
  input  logic                   fill_credit,
  output int                     credits,
  output int                     pending,
  output int                     requests,
  output int                     fills
);

  localparam int IDS = 1 << FILL_ID_W;

  logic                   waiting [IDS];
  logic                   waiting_kind [IDS];
  logic [LINE_ADDR_W-1:0] waiting_line [IDS];
  longint                 due [IDS];
  logic                   stray_armed;
  int                     since_release;   // edges since rst_n rose
  logic                   first_request;   // req_ready stays high for the first request after a reset

  function automatic logic [FILL_DATA_W-1:0] junk();
    logic [FILL_DATA_W-1:0] value;
    for (int i = 0; i < FILL_DATA_W; i += 32)
      value[i +: 32] = $urandom;
    return value;
  endfunction

  initial begin
    req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
    credits = 0;
    pending = 0;
    requests = 0;
    fills = 0;
    stray_armed = 1'b0;
    since_release = 0;
    first_request = 1'b1;
    for (int i = 0; i < IDS; i++) begin
      waiting[i] = 1'b0;
      waiting_kind[i] = 1'b0;
      waiting_line[i] = '0;
      due[i] = 0;
    end
  end

  // Called by the bench on every rising edge.
  task automatic step();
    logic [FILL_ID_W-1:0] id;
    int credits_next;
    int pending_next;
    int start;
    int chosen;
    int span;

    credits_next = credits;
    pending_next = pending;

    if (!rst_n) begin
      // RESET DOMAIN
      // Requests and fills in flight are dropped and the credits cleared. Stray fills go on
      // for a few edges after the release, still inside the reset stretch, and the closed fill
      // port must ignore them.
      for (int i = 0; i < IDS; i++)
        waiting[i] = 1'b0;
      credits_next = 0;
      pending_next = 0;
      stray_armed <= stray_fills;
      since_release <= 0;
      first_request <= 1'b1;
      fill_valid <= stray_fills && ($urandom % 2 == 0);
      fill_id <= FILL_ID_W'($urandom);
      fill_data <= junk();
      req_ready <= 1'b1;
    end else begin
      // REQUESTS
      if (req_valid && req_ready) begin
        id = req_data[REQ_W-1 -: FILL_ID_W];
        requests++;
        check_request(req_data);
        note_request(req_data);
        if (waiting[id])
          fail($sformatf("request %012h for MSHR id %02h, which already waits for a fill", req_data, id));
        waiting[id] = 1'b1;
        waiting_kind[id] = req_data[LINE_ADDR_W + 2];
        waiting_line[id] = req_data[LINE_ADDR_W-1:0];
        span = delay_max - delay_min + 1;
        due[id] = cycle + longint'(delay_min) + longint'(span > 1 ? int'($urandom % span) : 0);
        pending_next++;
        first_request <= 1'b0;
      end
      req_ready <= (first_request && !(req_valid && req_ready)) || ($urandom % 100) < ready_percent;

      // CREDITS
      if (fill_credit)
        credits_next++;
      if (since_release < RESET_STRETCH)
        since_release <= since_release + 1;

      // FILLS
      // Any line whose delay has passed may go, starting the search at a random id, so fills
      // return out of order.
      fill_valid <= stray_fills && since_release < RESET_STRETCH - 1 && ($urandom % 2 == 0);
      fill_id <= FILL_ID_W'($urandom);
      fill_data <= junk();
      chosen = -1;
      if (credits > 0) begin
        start = int'($urandom % IDS);
        for (int k = 0; k < IDS && chosen < 0; k++) begin
          if (waiting[(start + k) % IDS] && due[(start + k) % IDS] <= cycle)
            chosen = (start + k) % IDS;
        end
        if (stray_armed) begin
          // Stray fill to an MSHR that no bank can hold yet (the fourth of a kind).
          fill_valid <= 1'b1;
          fill_id <= {2'($urandom), 1'($urandom), 2'd3};
          fill_data <= junk();
          credits_next--;
          stray_armed <= 1'b0;
        end else if (chosen >= 0) begin
          fill_valid <= 1'b1;
          fill_id <= FILL_ID_W'(chosen);
          fill_data <= line_data(waiting_kind[chosen], waiting_line[chosen]);
          waiting[chosen] = 1'b0;
          note_fill({FILL_ID_W'(chosen), waiting_line[chosen]});
          credits_next--;
          pending_next--;
          fills++;
        end
      end
      if (credits_next > FILL_CREDITS)
        fail($sformatf("the L1 holds %0d fill credits, more than %0d", credits_next, FILL_CREDITS));
    end
    credits <= credits_next;
    pending <= pending_next;
  endtask

endmodule
