module hau_tb_result
  import hau_pkg::*;
  import hau_tb_pkg::*;
(
  input  int                  ready_percent,  // chance that res_ready is high in a cycle
  input  int                  stall_permille, // chance that a long stall starts in a cycle
  input  int                  stall_min,
  input  int                  stall_max,
  input  logic                hold_low,       // res_ready low while this is high
  input  logic                res_valid,
  output logic                res_ready,
  input  logic [RESULT_W-1:0] res_data,
  output longint              last_result_cycle
);

  logic                waited;
  logic [RESULT_W-1:0] waited_data;
  int                  stall_left;

  initial begin
    res_ready = 1'b0;
    waited = 1'b0;
    waited_data = '0;
    stall_left = 0;
    last_result_cycle = 0;
  end

  // Called by the bench on every rising edge. check_hold is low around a reset, when a waiting
  // result may vanish.
  task automatic step(logic check_hold);
    int span;

    // VALID/READY RULES
    if (check_hold && waited && !res_valid)
      fail("res_valid fell before the waiting result was taken");
    if (check_hold && waited && res_valid && res_data !== waited_data)
      fail($sformatf("res_data changed while waiting\n  before %s\n  after  %s",
                     result_fields(waited_data), result_fields(res_data)));
    waited <= res_valid && !res_ready;
    waited_data <= res_data;

    // RESULTS
    if (res_valid && res_ready) begin
      note_result(res_data);
      last_result_cycle <= cycle;
    end

    // READY
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      res_ready <= 1'b0;
    end else if (stall_permille > 0 && ($urandom % 1000) < stall_permille) begin
      span = stall_max - stall_min + 1;
      stall_left <= stall_min + int'($urandom % span);
      res_ready <= 1'b0;
    end else begin
      res_ready <= !hold_low && ($urandom % 100) < ready_percent;
    end
  endtask

endmodule
