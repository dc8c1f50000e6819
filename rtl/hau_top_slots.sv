// Free list of one half of the parking slots, handing out the lowest free slot.
module hau_top_slots (
  input  logic       clk,
  input  logic       rst_n,
  output logic       free_valid,      // at least one slot is free
  output logic [5:0] free_index,      // lowest free slot
  input  logic       allocate,        // free_index is taken
  input  logic       release_valid,
  input  logic [5:0] release_index
);

  localparam int SLOTS_PER_HALF = 64;
  localparam int GROUP = 8;
  localparam int GROUPS = SLOTS_PER_HALF / GROUP;

  logic [SLOTS_PER_HALF-1:0] free_slots;
  logic [SLOTS_PER_HALF-1:0] candidate;      // one-hot lowest free slot, zero if none
  logic [SLOTS_PER_HALF-1:0] returned;
  logic [SLOTS_PER_HALF-1:0] taken;
  logic [SLOTS_PER_HALF-1:0] next_if_allocated;
  logic [SLOTS_PER_HALF-1:0] next_if_kept;

  // Lowest set bit, searched in groups of eight to keep the logic shallow.
  function automatic logic [SLOTS_PER_HALF-1:0] lowest_slot(input logic [SLOTS_PER_HALF-1:0] slots);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    logic [GROUP-1:0]  members;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |slots[g * GROUP +: GROUP];
    end
    group_first = group_any & (~group_any + 1'b1);
    for (int g = 0; g < GROUPS; g++) begin
      members = slots[g * GROUP +: GROUP];
      lowest_slot[g * GROUP +: GROUP] = group_first[g] ? members & (~members + 1'b1) : '0;
    end
  endfunction

  function automatic logic [5:0] index_of(input logic [SLOTS_PER_HALF-1:0] one_hot);
    index_of = '0;
    for (int i = 0; i < SLOTS_PER_HALF; i++) begin
      if (one_hot[i]) begin
        index_of = index_of | 6'(i);
      end
    end
  endfunction

  // FREE VECTOR
  assign returned = release_valid ? SLOTS_PER_HALF'(1) << release_index : '0;
  assign taken = allocate ? candidate : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= '1;
    end else begin
      free_slots <= (free_slots & ~taken) | returned;
    end
  end

  // NEXT CANDIDATE
  // Both successors are searched from registers alone, so the distributor's decision
  // only selects between them. A released slot becomes a candidate one cycle after it
  // enters the free vector.
  assign next_if_allocated = lowest_slot(free_slots & ~candidate);
  assign next_if_kept = lowest_slot(free_slots);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= SLOTS_PER_HALF'(1);
    end else if (allocate) begin
      candidate <= next_if_allocated;
    end else begin
      candidate <= next_if_kept;
    end
  end

  assign free_valid = |candidate;
  assign free_index = index_of(candidate);

  // CHECKS
  property allocate_only_free;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      allocate |-> free_valid && free_slots[free_index];
  endproperty
  assert property (allocate_only_free);

  property release_only_taken;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      release_valid |-> !free_slots[release_index];
  endproperty
  assert property (release_only_taken);

  property candidate_is_free;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      $onehot0(candidate) && (candidate & ~free_slots) == '0;
  endproperty
  assert property (candidate_is_free);

endmodule
