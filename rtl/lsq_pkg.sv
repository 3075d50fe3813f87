// ============================================================================
// lsq_pkg.sv
// Sizes, payload fields and age compare of lsq
// ============================================================================

package lsq_pkg;

  // ==========================================================================
  // Queue sizes
  // ==========================================================================

  parameter int LQ_ENTRIES = 32;
  parameter int SQ_ENTRIES = 32;

  parameter int LQ_INDEX_W = $clog2(LQ_ENTRIES);
  parameter int SQ_INDEX_W = $clog2(SQ_ENTRIES);

  // Entry pairs held by the age matrices
  parameter int LQ_PAIRS = LQ_ENTRIES * (LQ_ENTRIES - 1) / 2;
  parameter int SQ_PAIRS = SQ_ENTRIES * (SQ_ENTRIES - 1) / 2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  parameter int LOAD_PORTS  = 3;
  parameter int STORE_PORTS = 2;
  parameter int DISP_SLOTS  = 4;
  parameter int READ_PORTS  = LOAD_PORTS + 1;
  parameter int DRAIN_READ  = LOAD_PORTS;

  // ==========================================================================
  // Field widths
  // ==========================================================================

  parameter int ID_W       = 8;
  parameter int ADDR_W     = 44;
  parameter int MASK_W     = 8;
  parameter int DATA_W     = 64;
  parameter int TAG_W      = 18;
  parameter int CREDIT_W   = 8;
  parameter int WINDOW     = 128;

  // ==========================================================================
  // Payload fields
  // ==========================================================================

  // Load address
  parameter int LD_MASK_LSB     = 0;
  parameter int LD_ADDR_LSB     = 8;
  parameter int LD_BOUNDARY_LSB = 52;
  parameter int LD_ID_LSB       = 60;
  parameter int LD_PAYLOAD_W    = 68;

  // Store address
  parameter int STA_MASK_LSB  = 0;
  parameter int STA_ADDR_LSB  = 8;
  parameter int STA_ID_LSB    = 52;
  parameter int STA_PAYLOAD_W = 60;

  // Store data
  parameter int STD_DATA_LSB  = 0;
  parameter int STD_ID_LSB    = 64;
  parameter int STD_PAYLOAD_W = 72;

  // Forward result
  parameter int FWD_DATA_LSB          = 0;
  parameter int FWD_FORWARDED_LSB     = 64;
  parameter int FWD_REPLAY_ENTRY_BIT  = 72;
  parameter int FWD_REPLAY_STORE_BIT  = 73;
  parameter int FWD_CORRECTED_BIT     = 74;
  parameter int FWD_UNCORRECTABLE_BIT = 75;
  parameter int FWD_PAYLOAD_W         = 76;

  // Store drain
  parameter int DRN_DATA_LSB  = 0;
  parameter int DRN_MASK_LSB  = 64;
  parameter int DRN_ADDR_LSB  = 72;
  parameter int DRN_PAYLOAD_W = 116;

  // Violation flush
  parameter int FLUSH_ID_LSB        = 0;
  parameter int FLUSH_BY_STORE0_BIT = 8;
  parameter int FLUSH_BY_STORE1_BIT = 9;
  parameter int FLUSH_PAYLOAD_W     = 10;

  // Dispatch slot
  parameter int SLOT_VALID_BIT = 0;
  parameter int SLOT_STORE_BIT = 1;
  parameter int SLOT_TAG_LSB   = 2;
  parameter int SLOT_W         = 20;

  // Returned ID slot
  parameter int DISP_VALID_BIT    = 0;
  parameter int DISP_STORE_BIT    = 1;
  parameter int DISP_TAG_LSB      = 2;
  parameter int DISP_ID_LSB       = 20;
  parameter int DISP_BOUNDARY_LSB = 28;
  parameter int DISP_ID_W         = 36;

  // ==========================================================================
  // Store data words
  // ==========================================================================

  // One macro word holds one half: 4 mask bits, 32 data bits, 7 check bits.
  parameter int HALF_DATA_W  = 36;
  parameter int HALF_BYTES   = 4;
  parameter int CODE_W       = 43;
  parameter int MACRO_W      = 46;
  parameter int SYNDROME_W   = 7;
  parameter int HALVES       = 2;

  // ==========================================================================
  // Result queues
  // ==========================================================================

  // Results of one load port, output register included
  parameter int RESULT_DEPTH  = 8;
  parameter int RESULT_SLOTS  = RESULT_DEPTH - 1;
  parameter int RESULT_PTR_W  = $clog2(RESULT_SLOTS);
  parameter int RESULT_CNT_W  = $clog2(RESULT_DEPTH + 1);

  // Stores picked for the drain and not yet transferred
  parameter int DRAIN_DEPTH   = 3;
  parameter int DRAIN_SLOTS   = DRAIN_DEPTH - 1;
  parameter int DRAIN_CNT_W   = $clog2(DRAIN_DEPTH + 1);

  // ==========================================================================
  // Age compare
  // ==========================================================================

  // ID a is older than ID b when the 8-bit difference a - b is negative.
  function automatic logic older(input logic [ID_W-1:0] a, input logic [ID_W-1:0] b);
    logic [ID_W-1:0] difference;
    difference = a - b;
    return difference[ID_W-1];
  endfunction

  // Position of the pair (i, j), i < j, in an age matrix of n entries
  function automatic int pair_index(input int n, input int i, input int j);
    return i * n - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

endpackage
