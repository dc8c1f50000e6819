// Segment and attribute arrays of one bank with their valid flops.
module hau_bank_cache (
  input  logic         clk,
  input  logic         rst_n,
  // lookup read, addresses from the hit queue head
  input  logic         lookup_read,
  input  logic [7:0]   lookup_segment_index,
  input  logic [5:0]   lookup_attribute_index,
  output logic [33:0]  segment_tag_word,
  output logic [511:0] segment_line,            // {P3, P2, P1, P0}
  output logic [27:0]  attribute_tag_word,
  output logic [511:0] attribute_line,          // word j in bits 32j+31:32j
  // valid flops, read at the index held in L1
  input  logic [7:0]   check_segment_index,
  input  logic [5:0]   check_attribute_index,
  output logic         segment_valid,
  output logic         attribute_valid,
  // fill write; the select owns the port and comes early, the write is qualified by the MSHR
  input  logic         fill_segment_select,
  input  logic         fill_attribute_select,
  input  logic         fill_segment_write,
  input  logic         fill_attribute_write,
  input  logic [7:0]   fill_segment_index,
  input  logic [5:0]   fill_attribute_index,
  input  logic [33:0]  fill_segment_tag_word,
  input  logic [27:0]  fill_attribute_tag_word,
  input  logic [511:0] fill_line,
  // configuration
  input  logic         clear_segment_valid,
  input  logic         clear_attribute_valid
);

  logic [7:0]   segment_address;
  logic [5:0]   attribute_address;
  logic         segment_enable;
  logic         attribute_enable;
  logic [255:0] segment_valid_q;
  logic [63:0]  attribute_valid_q;

  // ADDRESS SELECT
  // No lookup issues while the fill station holds a fill for this bank, so the fill owns the port.
  assign segment_address   = fill_segment_select ? fill_segment_index : lookup_segment_index;
  assign attribute_address = fill_attribute_select ? fill_attribute_index : lookup_attribute_index;
  assign segment_enable    = lookup_read || fill_segment_select;
  assign attribute_enable  = lookup_read || fill_attribute_select;

  // SEGMENT ARRAYS
  hau_sram_256x34 u_segment_tag (
    .clk   (clk),
    .ce    (segment_enable),
    .we    (fill_segment_write),
    .addr  (segment_address),
    .wdata (fill_segment_tag_word),
    .rdata (segment_tag_word)
  );

  for (genvar point = 0; point < 4; point++) begin : g_segment_data
    hau_sram_256x128 u_segment_data (
      .clk   (clk),
      .ce    (segment_enable),
      .we    (fill_segment_write),
      .addr  (segment_address),
      .wdata (fill_line[128*point+:128]),
      .rdata (segment_line[128*point+:128])
    );
  end

  // ATTRIBUTE ARRAYS
  hau_sram_64x28 u_attribute_tag (
    .clk   (clk),
    .ce    (attribute_enable),
    .we    (fill_attribute_write),
    .addr  (attribute_address),
    .wdata (fill_attribute_tag_word),
    .rdata (attribute_tag_word)
  );

  for (genvar half = 0; half < 2; half++) begin : g_attribute_data
    hau_sram_64x256 u_attribute_data (
      .clk   (clk),
      .ce    (attribute_enable),
      .we    (fill_attribute_write),
      .addr  (attribute_address),
      .wdata (fill_line[256*half+:256]),
      .rdata (attribute_line[256*half+:256])
    );
  end

  // VALID FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_valid_q <= '0;
    end else if (clear_segment_valid) begin
      segment_valid_q <= '0;
    end else if (fill_segment_write) begin
      segment_valid_q[fill_segment_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attribute_valid_q <= '0;
    end else if (clear_attribute_valid) begin
      attribute_valid_q <= '0;
    end else if (fill_attribute_write) begin
      attribute_valid_q[fill_attribute_index] <= 1'b1;
    end
  end

  assign segment_valid   = segment_valid_q[check_segment_index];
  assign attribute_valid = attribute_valid_q[check_attribute_index];

endmodule
