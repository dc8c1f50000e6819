// Vector check of the evaluator against the reference model's de Casteljau evaluation.
module hau_evaluator_tb;
  import hau_pkg::*;

  parameter int LERP_LANES = 4;

  localparam int MAX_VECTORS = 4096;
  localparam int LATENCY = EVAL_LATENCY(LERP_LANES);
  localparam int PERIOD = 24 / LERP_LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // VECTORS
  // {w, T, C, u, control points}, as written by the vector generator
  logic [767:0] vectors [MAX_VECTORS];
  int count;

  function automatic int read_vectors(string name);
    int file;
    int lines;
    string line;
    logic [767:0] value;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    lines = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 2 && line.substr(0, 1) != "//") begin
        void'($sscanf(line, "%h", value));
        vectors[lines] = value;
        lines++;
      end
    end
    $fclose(file);
    return lines;
  endfunction

  // EVALUATOR
  logic         start_ready;
  logic         start_valid;
  logic [511:0] start_points;
  logic [31:0]  start_u;
  logic [31:0]  start_attr;
  logic [6:0]   start_slot;
  logic         done_valid;
  logic [95:0]  done_c;
  logic [95:0]  done_t;
  logic [31:0]  done_w;
  logic [31:0]  done_attr;
  logic [6:0]   done_slot;

  hau_evaluator #(.LERP_LANES(LERP_LANES)) u_evaluator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start_ready (start_ready),
    .start_valid (start_valid),
    .start_points(start_points),
    .start_u     (start_u),
    .start_attr  (start_attr),
    .start_slot  (start_slot),
    .done_valid  (done_valid),
    .done_c      (done_c),
    .done_t      (done_t),
    .done_w      (done_w),
    .done_attr   (done_attr),
    .done_slot   (done_slot)
  );

  // HITS IN FLIGHT
  int          flight_index [$];
  longint      flight_cycle [$];
  logic [31:0] flight_attr [$];
  logic [6:0]  flight_slot [$];
  longint      cycle;
  int          failures;
  int          checks;
  int          index;

  task automatic expect_equal(string name, int vector, logic [127:0] got, logic [127:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      if (failures <= 20) begin
        $display("MISMATCH L=%0d vector %0d %s: %h, expected %h", LERP_LANES, vector, name, got, expected);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > longint'(count) * (2 * PERIOD + 8) + 10000) begin
      $display("MISMATCH L=%0d watchdog: %0d of %0d hits started", LERP_LANES, next, count);
      $fatal(1, "evaluator check hung");
    end
  end

  // Results are sampled before the edge, as the bank's result register takes them.
  always @(negedge clk) begin
    if (rst_n && done_valid) begin
      if (flight_index.size() == 0) begin
        failures++;
        $display("MISMATCH L=%0d done_valid with no hit in flight at cycle %0d", LERP_LANES, cycle);
      end else begin
        index = flight_index.pop_front();
        expect_equal("latency", index, 128'(cycle - flight_cycle.pop_front()), 128'(LATENCY));
        expect_equal("attr", index, 128'(done_attr), 128'(flight_attr.pop_front()));
        expect_equal("slot", index, 128'(done_slot), 128'(flight_slot.pop_front()));
        expect_equal("C", index, 128'(done_c), 128'(vectors[index][639:544]));
        expect_equal("T", index, 128'(done_t), 128'(vectors[index][735:640]));
        expect_equal("w", index, 128'(done_w), 128'(vectors[index][767:736]));
      end
    end
  end

  // STIMULUS
  // Starts are offered on most cycles that allow one. A long pause lets the schedule empty, and
  // one reset in mid-traffic drops the hits in flight.
  int next;
  int reset_at;
  int paused_at;
  logic offer;

  initial begin
    count = read_vectors("tests/cases/unit_evaluator.hex");
    failures = 0;
    checks = 0;
    cycle = 0;
    next = 0;
    reset_at = count / 2;
    paused_at = -1;
    start_valid = 1'b0;
    start_points = '0;
    start_u = '0;
    start_attr = '0;
    start_slot = '0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (next < count) begin
      @(negedge clk);
      start_valid = 1'b0;
      start_points = {16{$urandom}};
      start_u = $urandom;
      start_attr = $urandom;
      start_slot = 7'($urandom);
      offer = ($urandom % 8) != 0;
      if (next % 97 == 50 && paused_at != next) begin
        paused_at = next;
        repeat (LATENCY + ($urandom % PERIOD)) @(negedge clk);
      end

      if (next == reset_at) begin
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        flight_index.delete();
        flight_cycle.delete();
        flight_attr.delete();
        flight_slot.delete();
        rst_n = 1'b1;
        reset_at = -1;
      end

      start_valid = offer && start_ready;
      if (start_valid) begin
        start_points = vectors[next][511:0];
        start_u = vectors[next][543:512];
        flight_index.push_back(next);
        flight_cycle.push_back(cycle);
        flight_attr.push_back(start_attr);
        flight_slot.push_back(start_slot);
        next++;
      end
    end

    @(negedge clk);
    start_valid = 1'b0;
    repeat (LATENCY + 2 * PERIOD) @(negedge clk);

    if (flight_index.size() != 0) begin
      failures++;
      $display("MISMATCH L=%0d %0d hits never finished", LERP_LANES, flight_index.size());
    end
    $display("L=%0d: %0d passed, %0d failed", LERP_LANES, checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "evaluator check failed");
    end
    $finish;
  end

endmodule
