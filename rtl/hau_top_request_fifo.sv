// Request FIFO of one bank in the north strip.
module hau_top_request_fifo
  import hau_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [REQ_W-1:0] write_data,
  output logic             head_valid,
  output logic [REQ_W-1:0] head_data,
  input  logic             pop
);

  localparam int DEPTH = REQ_FIFO_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [REQ_W-1:0]   entry_data [DEPTH];
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] write_index;
  logic [COUNT_W-1:0] count;

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    next_index = index == INDEX_W'(DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // ENTRIES
  always_ff @(posedge clk) begin
    if (write) begin
      entry_data[write_index] <= write_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= count + COUNT_W'(write) - COUNT_W'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry_data[read_index];

  // CHECKS
  // The bank sends only while it holds a credit, so a full FIFO is never written.
  property no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      write |-> count < COUNT_W'(DEPTH);
  endproperty
  assert property (no_overflow);

  property pop_only_valid;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      pop |-> head_valid;
  endproperty
  assert property (pop_only_valid);

endmodule
