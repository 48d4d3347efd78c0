// ============================================================================
// imd4_pkg.sv  Shared sizes of the four-lane derivative
// ============================================================================
package imd4_pkg;

  // Bank shape
  localparam int NUM_LANES   = 4;
  localparam int NUM_BANDS   = imd_pkg::NUM_BANDS;

  // Sample and entry widths
  localparam int RX_W        = imd_pkg::RX_W;
  localparam int ENTRY_W     = imd_pkg::ENTRY_W;

  // Identification word, low byte holds the lane count
  localparam logic [31:0] ID_WORD = 32'h494D_4400 | 32'(NUM_LANES);

  // Metal revision within the base that ID names, one tie cell pair a bit
  localparam int          REVISION_BITS = 8;
  localparam logic [31:0] REVISION_WORD = 32'h0000_0000;

endpackage
