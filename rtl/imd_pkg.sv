// ============================================================================
// imd_pkg.sv  Shared sizes of the detector bank
// ============================================================================
package imd_pkg;

  // Bank shape
  localparam int NUM_LANES   = 3;
  localparam int NUM_BANDS   = 4;
  localparam int BINS        = 64;

  // Sample widths
  localparam int RX_W        = 14;
  localparam int NCO_W       = 16;
  localparam int MIX_W       = 16;
  localparam int CIC_W       = 22;
  localparam int FIR_W       = 18;
  localparam int DET_W       = 16;
  localparam int COEF_W      = 18;

  // Buffers
  localparam int FIFO_DEPTH  = 8;
  localparam int QUEUE_DEPTH = 16;

  // Detector entries
  localparam int ENTRY_W     = 64;
  localparam int SHIFT_MAX   = 8;

  // Identification word, low byte holds the lane count
  localparam logic [31:0] ID_WORD = 32'h494D_4400 | 32'(NUM_LANES);

endpackage
