// Vector check of the adder, the multiplier and the reciprocal against the reference model.
module hau_fp_unit_tb;
  import hau_pkg::*;

  localparam int MAX_VECTORS = 16384;

  logic clk = 1'b0;
  logic en = 1'b0;

  always #5 clk = ~clk;

  // VECTORS
  // Each file line holds the operands and the expected result; the reciprocal adds its bypass flag.
  logic [95:0] add_vectors [MAX_VECTORS];
  logic [95:0] mul_vectors [MAX_VECTORS];
  logic [67:0] recip_vectors [MAX_VECTORS];   // w, r, then the bypass flag in its own digit
  int add_count;
  int mul_count;
  int recip_count;

  function automatic int read_vectors(string name, output logic [95:0] vectors [MAX_VECTORS]);
    int file;
    int count;
    string line;
    logic [95:0] value;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 2 && line.substr(0, 1) != "//") begin
        void'($sscanf(line, "%h", value));
        vectors[count] = value;
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  // UNITS
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_y;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_y;
  logic [31:0] recip_w;
  logic [31:0] recip_r;
  logic        recip_bypass;

  hau_fp_add u_add (
    .clk(clk),
    .en (en),
    .a  (add_a),
    .b  (add_b),
    .y  (add_y)
  );

  hau_fp_mul u_mul (
    .clk(clk),
    .en (en),
    .a  (mul_a),
    .b  (mul_b),
    .y  (mul_y)
  );

  hau_recip u_recip (
    .clk   (clk),
    .en    (en),
    .w     (recip_w),
    .r     (recip_r),
    .bypass(recip_bypass)
  );

  // EXPECTED RESULTS
  // Each pipeline of vector indices advances on the same enabled edges as its unit, and -1
  // marks a cycle with no vector.
  int presented;
  int add_index [FP_ADD_LATENCY];
  int mul_index [FP_MUL_LATENCY];
  int recip_index [RECIP_LATENCY];
  int failures;
  int checks;

  always @(posedge clk) begin
    if (en) begin
      add_index[0] <= presented;
      mul_index[0] <= presented;
      recip_index[0] <= presented;
      for (int stage = 1; stage < FP_ADD_LATENCY; stage++) begin
        add_index[stage] <= add_index[stage - 1];
      end
      for (int stage = 1; stage < FP_MUL_LATENCY; stage++) begin
        mul_index[stage] <= mul_index[stage - 1];
      end
      for (int stage = 1; stage < RECIP_LATENCY; stage++) begin
        recip_index[stage] <= recip_index[stage - 1];
      end
    end
  end

  task automatic check(string unit, int index, logic [31:0] got, logic [31:0] expected, logic [31:0] a, logic [31:0] b);
    checks++;
    if (got !== expected) begin
      failures++;
      if (failures <= 20) begin
        $display("MISMATCH %s vector %0d: %08h, %08h gave %08h, expected %08h", unit, index, a, b, got, expected);
      end
    end
  endtask

  // STIMULUS
  // The enable drops on about one cycle in four, so that stalls in every stage are covered.
  logic [95:0] loaded [MAX_VECTORS];
  int last;
  int next;
  int index;

  initial begin
    add_count = read_vectors("tests/cases/unit_fp_add.hex", loaded);
    add_vectors = loaded;
    mul_count = read_vectors("tests/cases/unit_fp_mul.hex", loaded);
    mul_vectors = loaded;
    recip_count = read_vectors("tests/cases/unit_recip.hex", loaded);
    for (int vector = 0; vector < recip_count; vector++) begin
      recip_vectors[vector] = loaded[vector][67:0];
    end
    last = add_count;
    if (mul_count > last) begin
      last = mul_count;
    end
    if (recip_count > last) begin
      last = recip_count;
    end

    failures = 0;
    checks = 0;
    presented = -1;
    for (int stage = 0; stage < FP_ADD_LATENCY; stage++) begin
      add_index[stage] = -1;
    end
    for (int stage = 0; stage < FP_MUL_LATENCY; stage++) begin
      mul_index[stage] = -1;
    end
    for (int stage = 0; stage < RECIP_LATENCY; stage++) begin
      recip_index[stage] = -1;
    end

    next = 0;
    for (int cycle = 0; cycle < 2 * last + 8 * RECIP_LATENCY; cycle++) begin
      @(negedge clk);

      // results of the last edge, if it was enabled
      if (en) begin
        index = add_index[FP_ADD_LATENCY - 1];
        if (index >= 0 && index < add_count) begin
          check("add", index, add_y, add_vectors[index][31:0], add_vectors[index][95:64], add_vectors[index][63:32]);
        end
        index = mul_index[FP_MUL_LATENCY - 1];
        if (index >= 0 && index < mul_count) begin
          check("mul", index, mul_y, mul_vectors[index][31:0], mul_vectors[index][95:64], mul_vectors[index][63:32]);
        end
        index = recip_index[RECIP_LATENCY - 1];
        if (index >= 0 && index < recip_count) begin
          check("recip bypass", index, {31'd0, recip_bypass}, {31'd0, recip_vectors[index][0]}, recip_vectors[index][67:36], 32'd0);
          if (!recip_vectors[index][0]) begin
            check("recip", index, recip_r, recip_vectors[index][35:4], recip_vectors[index][67:36], 32'd0);
          end
        end
      end

      // next inputs
      en = ($urandom % 4) != 0;
      presented = -1;
      if (en && next < last) begin
        presented = next;
        next++;
      end
      add_a = presented >= 0 && presented < add_count ? add_vectors[presented][95:64] : $urandom;
      add_b = presented >= 0 && presented < add_count ? add_vectors[presented][63:32] : $urandom;
      mul_a = presented >= 0 && presented < mul_count ? mul_vectors[presented][95:64] : $urandom;
      mul_b = presented >= 0 && presented < mul_count ? mul_vectors[presented][63:32] : $urandom;
      recip_w = presented >= 0 && presented < recip_count ? recip_vectors[presented][67:36] : $urandom;
    end

    if (next < last) begin
      failures++;
      $display("MISMATCH only %0d of %0d vectors were applied", next, last);
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "arithmetic unit check failed");
    end
    $finish;
  end

endmodule
