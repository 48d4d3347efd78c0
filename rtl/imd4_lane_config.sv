// ============================================================================
// imd4_lane_config.sv  One lane's enable, shift and frequency registers
// ============================================================================
module imd4_lane_config
  import imd4_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       config_enable,

  // Shared write data and strobes
  input  logic                       write,
  input  logic                       write_lane_en,
  input  logic [31:0]                write_data,
  input  logic                       select_shift,
  input  logic [NUM_BANDS-1:0]       select_freq,

  // Address names this lane
  input  logic                       lane_select,

  // Configuration
  output logic                       lane_en,
  output logic [3:0]                 shift,
  output logic [NUM_BANDS-1:0][31:0] freq,

  // Read-back, zero unless this lane is named
  output logic [31:0]                read_data
);

  // ==========================================================================
  // Configuration clock
  // ==========================================================================
  // The gate stands beside the lane's registers and opens on the register
  // file's configuration enable, so only one enable wire runs along the
  // channel instead of a gated clock.
  logic config_clk;

  imd_clock_gate u_cg_config (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic                 write_shift;
  logic [NUM_BANDS-1:0] write_freq;

  assign write_shift = write & lane_select & select_shift;
  assign write_freq  = (write & lane_select) ? select_freq : '0;

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      lane_en <= 1'b0;
    end else if (write_lane_en) begin
      lane_en <= write_data[LANE];
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (write_shift) begin
      shift <= write_data[3:0];
    end
  end

  for (genvar band = 0; band < NUM_BANDS; band++) begin : g_band_reg
    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        freq[band] <= '0;
      end else if (write_freq[band]) begin
        freq[band] <= write_data;
      end
    end
  end

  // ==========================================================================
  // Read-back
  // ==========================================================================
  always_comb begin
    read_data = '0;
    if (lane_select && select_shift) begin
      read_data = 32'(shift);
    end
    for (int band = 0; band < NUM_BANDS; band++) begin
      if (lane_select && select_freq[band]) begin
        read_data = freq[band];
      end
    end
  end

endmodule
