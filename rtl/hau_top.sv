// Top level of Dinajpur-HAU: port registers, distributor and the five partitions.
module hau_top
  import hau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   intake0_valid,
  output logic                   intake0_ready,
  input  logic [INTAKE_W-1:0]    intake0_data,
  input  logic                   intake1_valid,
  output logic                   intake1_ready,
  input  logic [INTAKE_W-1:0]    intake1_data,
  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [REQ_W-1:0]       req_data,
  input  logic                   fill_valid,
  input  logic [FILL_ID_W-1:0]   fill_id,
  input  logic [FILL_DATA_W-1:0] fill_data,
  output logic                   fill_credit,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RESULT_W-1:0]    res_data
);

  // SCAN BITS
  // The chains are numbered from the top's own, then u_bank0 to u_bank3, then u_finish.
  localparam int BANK_SCAN_LSB = TOP_SCAN_CHAINS;
  localparam int FINISH_SCAN_LSB = TOP_SCAN_CHAINS + 4 * BANK_SCAN_CHAINS;

  logic partition_rst_n;
  logic logic_rst_n;
  logic port_en;
  logic port_en_next;

  logic                oldest_valid;
  logic                oldest_kind;
  logic                oldest_drop;
  logic [1:0]          oldest_bank;
  logic [INTAKE_W-1:0] oldest_data;
  logic                second_valid;
  logic                second_kind;
  logic [1:0]          second_bank;
  logic [INTAKE_W-1:0] second_data;
  logic [1:0]          pop_count;

  logic [HITBUS_W-1:0] row_bus_north;
  logic [HITBUS_W-1:0] row_bus_south;
  logic [PARK_W-1:0]   park_lane_a;
  logic [PARK_W-1:0]   park_lane_b;
  logic [HITBUS_W-1:0] hit_bank0_to_bank1;
  logic [HITBUS_W-1:0] hit_bank2_to_bank3;
  logic [PARK_W-1:0]   park_bank0_to_bank1;
  logic [PARK_W-1:0]   park_bank2_to_bank3;
  logic [PARK_W-1:0]   park_bank1_to_finish;
  logic [PARK_W-1:0]   park_bank3_to_finish;
  logic [1:0]          hitcr_bank1_to_bank0;
  logic [1:0]          hitcr_bank3_to_bank2;
  logic [1:0]          hitcr_north;          // {bank 1, bank 0}
  logic [1:0]          hitcr_south;          // {bank 3, bank 2}

  logic [FILLBUS_W-1:0] fill_bus;
  logic [FILLBUS_W-1:0] fill_bank0_to_bank2;
  logic [FILLBUS_W-1:0] fill_bank1_to_bank3;

  logic [REQBUS_W-1:0] req_bank0;
  logic [REQBUS_W-1:0] req_bank1;
  logic [REQBUS_W-1:0] req_bank2;
  logic [REQBUS_W-1:0] req_bank3;
  logic [REQBUS_W-1:0] req_bank2_to_bank0;
  logic [REQBUS_W-1:0] req_bank3_to_bank1;
  logic [3:0]          reqcr_pulse;
  logic                reqcr_bank0_to_bank2;
  logic                reqcr_bank1_to_bank3;

  logic [BRES_W-1:0]   res_bank0_to_bank1;
  logic [BRES_W-1:0]   res_bank2_to_bank3;
  logic [BRES_W-1:0]   bres0;
  logic [BRES_W-1:0]   bres1;
  logic [BRES_W-1:0]   bres2;
  logic [BRES_W-1:0]   bres3;
  logic [3:0]          rescr;
  logic                rescr_bank1_to_bank0;
  logic                rescr_bank3_to_bank2;

  logic [REL_W-1:0]    rel_finish_to_bank1;
  logic [REL_W-1:0]    rel_bank1_to_bank0;
  logic [REL_W-1:0]    rel_to_distributor;

  // RESET
  hau_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .logic_rst_n     (logic_rst_n),
    .port_en         (port_en),
    .port_en_next    (port_en_next)
  );

  // INTAKE
  hau_top_intake u_intake (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .port_en_next (port_en_next),
    .lane0_valid  (intake0_valid),
    .lane0_ready  (intake0_ready),
    .lane0_data   (intake0_data),
    .lane1_valid  (intake1_valid),
    .lane1_ready  (intake1_ready),
    .lane1_data   (intake1_data),
    .oldest_valid (oldest_valid),
    .oldest_kind  (oldest_kind),
    .oldest_drop  (oldest_drop),
    .oldest_bank  (oldest_bank),
    .oldest_data  (oldest_data),
    .second_valid (second_valid),
    .second_kind  (second_kind),
    .second_bank  (second_bank),
    .second_data  (second_data),
    .pop_count    (pop_count)
  );

  // DISTRIBUTOR
  hau_top_distributor u_distributor (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .oldest_valid  (oldest_valid),
    .oldest_kind   (oldest_kind),
    .oldest_drop   (oldest_drop),
    .oldest_bank   (oldest_bank),
    .oldest_data   (oldest_data),
    .second_valid  (second_valid),
    .second_kind   (second_kind),
    .second_bank   (second_bank),
    .second_data   (second_data),
    .pop_count     (pop_count),
    .credit_return ({hitcr_south, hitcr_north}),
    .release_in    (rel_to_distributor),
    .row_bus_north (row_bus_north),
    .row_bus_south (row_bus_south),
    .park_lane_a   (park_lane_a),
    .park_lane_b   (park_lane_b)
  );

  // FILL PORT
  hau_top_fill u_fill (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .port_en      (port_en),
    .port_en_next (port_en_next),
    .fill_valid   (fill_valid),
    .fill_id      (fill_id),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .fill_bus     (fill_bus)
  );

  // REQUEST PORT
  hau_top_request u_request (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .port_en       (port_en),
    .port_en_next  (port_en_next),
    .bank0_request (req_bank0),
    .bank1_request (req_bank1),
    .bank2_request (req_bank2),
    .bank3_request (req_bank3),
    .credit_pulse  (reqcr_pulse),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data)
  );

  // BANK 0, NORTH-WEST
  hau_bank u_bank0 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .bank_id       (2'd0),
    .scan_en       (scan_en),
    .scan_in       (scan_in[BANK_SCAN_LSB + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[BANK_SCAN_LSB + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .hit_w_in      (row_bus_north),
    .hit_e_out     (hit_bank0_to_bank1),
    .hitcr_e_in    (hitcr_bank1_to_bank0[0]),
    .hitcr_w_out   (hitcr_north),
    .park_w_in     (park_lane_a),
    .park_e_out    (park_bank0_to_bank1),
    .res_w_in      ('0),
    .res_e_own_out (res_bank0_to_bank1),
    .res_e_fwd_out (),
    .rescr_e_in    ({1'b0, rescr_bank1_to_bank0}),
    .rescr_w_out   (),
    .fill_n_in     (fill_bus),
    .fill_s_out    (fill_bank0_to_bank2),
    .req_s_in      (req_bank2_to_bank0),
    .req_n_own_out (req_bank0),
    .req_n_fwd_out (req_bank2),
    .reqcr_n_in    ({reqcr_pulse[2], reqcr_pulse[0]}),
    .reqcr_s_out   (reqcr_bank0_to_bank2),
    .rel_e_in      (rel_bank1_to_bank0),
    .rel_w_out     (rel_to_distributor)
  );

  // BANK 1, NORTH-EAST
  hau_bank u_bank1 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .bank_id       (2'd1),
    .scan_en       (scan_en),
    .scan_in       (scan_in[BANK_SCAN_LSB + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[BANK_SCAN_LSB + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .hit_w_in      (hit_bank0_to_bank1),
    .hit_e_out     (),
    .hitcr_e_in    (1'b0),
    .hitcr_w_out   (hitcr_bank1_to_bank0),
    .park_w_in     (park_bank0_to_bank1),
    .park_e_out    (park_bank1_to_finish),
    .res_w_in      (res_bank0_to_bank1),
    .res_e_own_out (bres1),
    .res_e_fwd_out (bres0),
    .rescr_e_in    ({rescr[0], rescr[1]}),
    .rescr_w_out   (rescr_bank1_to_bank0),
    .fill_n_in     (fill_bus),
    .fill_s_out    (fill_bank1_to_bank3),
    .req_s_in      (req_bank3_to_bank1),
    .req_n_own_out (req_bank1),
    .req_n_fwd_out (req_bank3),
    .reqcr_n_in    ({reqcr_pulse[3], reqcr_pulse[1]}),
    .reqcr_s_out   (reqcr_bank1_to_bank3),
    .rel_e_in      (rel_finish_to_bank1),
    .rel_w_out     (rel_bank1_to_bank0)
  );

  // BANK 2, SOUTH-WEST
  hau_bank u_bank2 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .bank_id       (2'd2),
    .scan_en       (scan_en),
    .scan_in       (scan_in[BANK_SCAN_LSB + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[BANK_SCAN_LSB + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .hit_w_in      (row_bus_south),
    .hit_e_out     (hit_bank2_to_bank3),
    .hitcr_e_in    (hitcr_bank3_to_bank2[0]),
    .hitcr_w_out   (hitcr_south),
    .park_w_in     (park_lane_b),
    .park_e_out    (park_bank2_to_bank3),
    .res_w_in      ('0),
    .res_e_own_out (res_bank2_to_bank3),
    .res_e_fwd_out (),
    .rescr_e_in    ({1'b0, rescr_bank3_to_bank2}),
    .rescr_w_out   (),
    .fill_n_in     (fill_bank0_to_bank2),
    .fill_s_out    (),
    .req_s_in      ('0),
    .req_n_own_out (req_bank2_to_bank0),
    .req_n_fwd_out (),
    .reqcr_n_in    ({1'b0, reqcr_bank0_to_bank2}),
    .reqcr_s_out   (),
    .rel_e_in      ('0),
    .rel_w_out     ()
  );

  // BANK 3, SOUTH-EAST
  hau_bank u_bank3 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .bank_id       (2'd3),
    .scan_en       (scan_en),
    .scan_in       (scan_in[BANK_SCAN_LSB + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[BANK_SCAN_LSB + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .hit_w_in      (hit_bank2_to_bank3),
    .hit_e_out     (),
    .hitcr_e_in    (1'b0),
    .hitcr_w_out   (hitcr_bank3_to_bank2),
    .park_w_in     (park_bank2_to_bank3),
    .park_e_out    (park_bank3_to_finish),
    .res_w_in      (res_bank2_to_bank3),
    .res_e_own_out (bres3),
    .res_e_fwd_out (bres2),
    .rescr_e_in    ({rescr[2], rescr[3]}),
    .rescr_w_out   (rescr_bank3_to_bank2),
    .fill_n_in     (fill_bank1_to_bank3),
    .fill_s_out    (),
    .req_s_in      ('0),
    .req_n_own_out (req_bank3_to_bank1),
    .req_n_fwd_out (),
    .reqcr_n_in    ({1'b0, reqcr_bank1_to_bank3}),
    .reqcr_s_out   (),
    .rel_e_in      ('0),
    .rel_w_out     ()
  );

  // FINISH
  hau_finish u_finish (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .port_en   (port_en),
    .scan_en   (scan_en),
    .scan_in   (scan_in[FINISH_SCAN_LSB +: FINISH_SCAN_CHAINS]),
    .scan_out  (scan_out[FINISH_SCAN_LSB +: FINISH_SCAN_CHAINS]),
    .bres0_in  (bres0),
    .bres1_in  (bres1),
    .bres2_in  (bres2),
    .bres3_in  (bres3),
    .rescr_out (rescr),
    .park_a_in (park_bank1_to_finish),
    .park_b_in (park_bank3_to_finish),
    .rel_out   (rel_finish_to_bank1),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in layout, so their outputs are tied low here.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
