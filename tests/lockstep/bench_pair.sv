// ============================================================================
// bench_pair.sv  Lockstep pair under the testbench's own top name
// ============================================================================
// Stands in for the design under the unchanged testbench, so that the
// testbench drives both copies and checks the working one.
module imd_top
  import imd_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic [NUM_BANDS-1:0]       rx_valid,
  input  logic [NUM_BANDS*RX_W-1:0]  rx_i,
  input  logic [NUM_BANDS*RX_W-1:0]  rx_q,
  input  logic [5:0]                 frm_bin,
  input  logic                       frm_strobe,
  input  logic                       bus_clk,
  input  logic [255:0]               txb_in_data,
  input  logic                       txb_in_valid,
  output logic [255:0]               txb_out_data,
  output logic                       txb_out_valid,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       ring_psel,
  input  logic                       ring_penable,
  input  logic                       ring_pwrite,
  input  logic [15:0]                ring_paddr,
  input  logic [31:0]                ring_pwdata,
  output logic [31:0]                ring_prdata,
  output logic                       ring_pready,
  output logic                       ring_pslverr,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

  lockstep_top u_pair (.*);

endmodule
