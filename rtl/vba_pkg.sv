// ============================================================================
// vba_pkg.sv : shared sizes, formats and hash constants
// ============================================================================
package vba_pkg;

  // Sizing
  localparam int LANES             = 1;
  localparam int SLICES            = 4;
  localparam int SUBBANKS          = 4;
  localparam int KEY_LANDING_DEPTH = 4;
  localparam int JOB_DEPTH         = 2;
  localparam int KIN_DEPTH         = 8;
  localparam int REC_FIFO_DEPTH    = 256;
  localparam int POOL_ENTRIES      = 512;

  // Widths
  localparam int KEY_W      = 36;
  localparam int HOME_W     = 4;
  localparam int KOUT_W     = KEY_W + HOME_W;
  localparam int JOB_W      = 150;
  localparam int REC_W      = 64;
  localparam int STAMP_W    = 16;
  localparam int CFG_ADDR_W = 4;

  // Record types
  localparam logic [1:0] REC_HIT    = 2'd0;
  localparam logic [1:0] REC_INSERT = 2'd1;
  localparam logic [1:0] REC_FULL   = 2'd2;
  localparam logic [1:0] REC_EOF    = 2'd3;

  // Hash constants
  localparam logic [31:0] HASH_P1 = 32'h9E3779B1;
  localparam logic [31:0] HASH_P2 = 32'h85EBCA77;
  localparam logic [31:0] HASH_P3 = 32'hC2B2AE3D;

  // Configuration registers of a slice
  localparam logic [3:0] CFG_M0    = 4'd0;
  localparam logic [3:0] CFG_ORIGIN = 4'd9;
  localparam logic [3:0] CFG_MU    = 4'd12;
  localparam logic [3:0] CFG_SIZE  = 4'd13;
  localparam logic [3:0] CFG_START = 4'd14;

endpackage
