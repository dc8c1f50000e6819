// Shared sizes and record layouts of Dinajpur-HAU.
package hau_pkg;

  // INTAKE RECORD (336 bits, bit 0 first)
  localparam int INTAKE_W      = 336;
  localparam int IN_KIND       = 0;     // 0 hit, 1 configuration
  localparam int IN_TAG_LSB    = 1;     // 16
  localparam int IN_SEG_LSB    = 17;    // 32
  localparam int IN_STRAND_LSB = 49;    // 27
  localparam int IN_ASEL_LSB   = 76;    // 4
  localparam int IN_U_LSB      = 80;    // 32
  localparam int IN_T_LSB      = 112;   // 32
  localparam int IN_ORG_LSB    = 144;   // 3 x 32, x first
  localparam int IN_DIR_LSB    = 240;   // 3 x 32, x first

  // configuration packet fields, in the intake record
  localparam int CFG_OP_LSB    = 1;     // 2
  localparam int CFG_INV_SEG   = 3;
  localparam int CFG_INV_ATTR  = 4;
  localparam int CFG_BASE_LSB  = 5;     // 43
  localparam logic [1:0] OP_SEG_BASE  = 2'd0;
  localparam logic [1:0] OP_ATTR_BASE = 2'd1;
  localparam logic [1:0] OP_INVALIDATE = 2'd2;

  // LINE ADDRESSES AND REQUESTS
  localparam int LINE_ADDR_W = 43;
  localparam int REQ_W       = 48;      // {bank 2, kind 1, mshr 2, line 43}
  localparam int FILL_ID_W   = 5;       // {bank 2, kind 1, mshr 2}
  localparam int FILL_DATA_W = 512;
  localparam logic KIND_SEG  = 1'b0;
  localparam logic KIND_ATTR = 1'b1;

  // RESULT RECORD (336 bits)
  localparam int RESULT_W      = 336;
  localparam int RS_TAG_LSB    = 0;     // 16
  localparam int RS_POINT_LSB  = 16;    // 3 x 32
  localparam int RS_NORMAL_LSB = 112;   // 3 x 32
  localparam int RS_TANGENT_LSB = 208;  // 3 x 32
  localparam int RS_ATTR_LSB   = 304;   // 32

  // PARTITION BUSES
  // hit bus: {u 32, attr_sel 4, strand_id 27, seg_id[31:2] 30, slot 7, column 1, config 1, valid 1}
  localparam int HITBUS_W   = 103;
  localparam int HB_VALID   = 0;
  localparam int HB_CONFIG  = 1;
  localparam int HB_COLUMN  = 2;
  localparam int HB_SLOT_LSB = 3;       // 7
  localparam int HB_SEG_LSB  = 10;      // 30, seg_id[31:2]
  localparam int HB_STRAND_LSB = 40;    // 27
  localparam int HB_ASEL_LSB = 67;      // 4
  localparam int HB_U_LSB    = 71;      // 32
  // a configuration on the hit bus carries {base 43, inv_attr, inv_seg, opcode 2} from bit HB_SEG_LSB

  // park lane: {direction 96, origin 96, t 32, tag 16, slot 7, valid 1}
  localparam int PARK_W      = 248;
  localparam int PK_VALID    = 0;
  localparam int PK_SLOT_LSB = 1;       // 7
  localparam int PK_TAG_LSB  = 8;       // 16
  localparam int PK_T_LSB    = 24;      // 32
  localparam int PK_ORG_LSB  = 56;      // 96
  localparam int PK_DIR_LSB  = 152;     // 96
  localparam int PARK_DATA_W = 240;     // stored per slot: bits [247:8]

  // bank result bus: {attr 32, w 32, tangent 96, curve point 96, slot 7, valid 1}
  localparam int BRES_W      = 264;
  localparam int BR_VALID    = 0;
  localparam int BR_SLOT_LSB = 1;       // 7
  localparam int BR_C_LSB    = 8;       // 96
  localparam int BR_T_LSB    = 104;     // 96
  localparam int BR_W_LSB    = 200;     // 32
  localparam int BR_ATTR_LSB = 232;     // 32

  // fill bus: {data 512, id 5, valid 1}
  localparam int FILLBUS_W   = 518;
  // request bus: {req_data 48, valid 1}
  localparam int REQBUS_W    = 49;
  // slot release: {slot 7, valid 1}
  localparam int REL_W       = 8;

  // QUEUES, CREDITS, SLOTS
  localparam int HIT_QUEUE_DEPTH   = 8;   // per bank, credits held by the distributor
  localparam int REQ_FIFO_DEPTH    = 2;   // per bank, in the north strip, credits held by the bank
  localparam int FINISH_FIFO_DEPTH = 10;  // per bank, in the finish partition, credits held by the bank
  localparam int FILL_CREDITS      = 4;   // granted to the L1 after reset
  localparam int SLOTS             = 128; // two halves of 64
  localparam int SLOT_W            = 7;

  // RESET
  localparam int RESET_STRETCH = 8;       // cycles held after the synchronizer releases
  localparam int RESET_DEPTH   = 4;       // register stages from the stretch output to every register

  // SCAN
  localparam int BANK_SCAN_CHAINS   = 16;
  localparam int FINISH_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS    = 4;
  localparam int SCAN_CHAINS = 4 * BANK_SCAN_CHAINS + FINISH_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // ARITHMETIC
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam int FP_ADD_LATENCY = 3;      // register stages of hau_fp_add
  localparam int FP_MUL_LATENCY = 3;      // register stages of hau_fp_mul
  localparam int RECIP_LATENCY  = 1 + 4 * FP_MUL_LATENCY + 2 * FP_ADD_LATENCY;   // seed register and two steps

  // Cycles from the start of a hit in hau_evaluator to its done_valid.
  function automatic int EVAL_LATENCY(int lanes);
    case (lanes)
      1:       return 51;
      2:       return 46;
      3:       return 41;
      default: return 39;
    endcase
  endfunction

endpackage
