// ============================================================================
// imd_mac_datapath.sv  MAC engine multiply, accumulate and rounding
// ============================================================================
module imd_mac_datapath
  import imd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // SRAM read data
  input  logic [63:0]              ram_rdata,

  // Tap tags, aligned with the SRAM command
  input  logic                     tag_product,
  input  logic                     tag_keep,
  input  logic                     tag_use_yh,
  input  logic                     tag_coef_sel,
  input  logic [4:0]               tag_coef_index,
  input  logic                     tag_first,
  input  logic                     tag_last,
  input  logic                     tag_comp,
  input  logic                     tag_write_due,
  input  logic [1:0]               tag_band,

  // Halfband result
  output logic signed [FIR_W-1:0]  yh_i,
  output logic signed [FIR_W-1:0]  yh_q,
  output logic                     yh_write_due,

  // Compensation result
  output logic                     out_valid,
  output logic [1:0]               out_band,
  output logic signed [DET_W-1:0]  out_i,
  output logic signed [DET_W-1:0]  out_q
);

  localparam int PROD_W   = FIR_W + COEF_W;
  localparam int ACC_W    = 42;
  localparam int HB_SHIFT = 17;
  localparam int CF_SHIFT = 19;

  // ==========================================================================
  // Read data and tag delay
  // ==========================================================================

  // Bits 63:36 of a delay-line word are always written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [FIR_W-1:0] read_i;
  logic signed [FIR_W-1:0] read_q;

  always_ff @(posedge clk) begin
    read_word <= ram_rdata;
  end

  assign read_i = read_word[2*FIR_W-1:FIR_W];
  assign read_q = read_word[FIR_W-1:0];

  logic       read_product [2];
  logic       read_last    [2];
  logic       read_due     [2];
  logic       read_keep    [2];
  logic       read_use_yh  [2];
  logic       read_coef_sel[2];
  logic [4:0] read_coef_idx[2];
  logic       read_first   [2];
  logic       read_comp    [2];
  logic [1:0] read_band    [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_product[0] <= 1'b0;
      read_product[1] <= 1'b0;
      read_last[0]    <= 1'b0;
      read_last[1]    <= 1'b0;
      read_due[0]     <= 1'b0;
      read_due[1]     <= 1'b0;
    end else begin
      read_product[0] <= tag_product;
      read_product[1] <= read_product[0];
      read_last[0]    <= tag_last;
      read_last[1]    <= read_last[0];
      read_due[0]     <= tag_write_due;
      read_due[1]     <= read_due[0];
    end
  end

  always_ff @(posedge clk) begin
    read_keep[0]     <= tag_keep;
    read_keep[1]     <= read_keep[0];
    read_use_yh[0]   <= tag_use_yh;
    read_use_yh[1]   <= read_use_yh[0];
    read_coef_sel[0] <= tag_coef_sel;
    read_coef_sel[1] <= read_coef_sel[0];
    read_coef_idx[0] <= tag_coef_index;
    read_coef_idx[1] <= read_coef_idx[0];
    read_first[0]    <= tag_first;
    read_first[1]    <= read_first[0];
    read_comp[0]     <= tag_comp;
    read_comp[1]     <= read_comp[0];
    read_band[0]     <= tag_band;
    read_band[1]     <= read_band[0];
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic signed [COEF_W-1:0] rom_coef;
  logic signed [COEF_W-1:0] coef;
  logic signed [FIR_W-1:0]  operand_i;
  logic signed [FIR_W-1:0]  operand_q;

  imd_coef_rom u_coef_rom (
    .index (read_coef_idx[1]),
    .sel   (read_coef_sel[1]),
    .coef  (rom_coef)
  );

  // A tap that was not written since the clear enters as zero, which also
  // keeps unknown SRAM contents out of the accumulators
  always_ff @(posedge clk) begin
    coef <= rom_coef;
    if (read_use_yh[1]) begin
      operand_i <= yh_i;
      operand_q <= yh_q;
    end else if (read_product[1] && read_keep[1]) begin
      operand_i <= read_i;
      operand_q <= read_q;
    end else begin
      operand_i <= '0;
      operand_q <= '0;
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  logic signed [PROD_W-1:0] product_i;
  logic signed [PROD_W-1:0] product_q;

  imd_mult #(
    .A_W (FIR_W),
    .B_W (COEF_W)
  ) u_mult_i (
    .clk (clk),
    .a   (operand_i),
    .b   (coef),
    .p   (product_i)
  );

  imd_mult #(
    .A_W (FIR_W),
    .B_W (COEF_W)
  ) u_mult_q (
    .clk (clk),
    .a   (operand_q),
    .b   (coef),
    .p   (product_q)
  );

  // Tags beside the operand register and the two multiplier stages
  logic       mult_product[3];
  logic       mult_last   [3];
  logic       mult_due    [3];
  logic       mult_first  [3];
  logic       mult_comp   [3];
  logic [1:0] mult_band   [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        mult_product[s] <= 1'b0;
        mult_last[s]    <= 1'b0;
        mult_due[s]     <= 1'b0;
      end
    end else begin
      mult_product[0] <= read_product[1];
      mult_last[0]    <= read_last[1];
      mult_due[0]     <= read_due[1];
      for (int s = 1; s < 3; s++) begin
        mult_product[s] <= mult_product[s-1];
        mult_last[s]    <= mult_last[s-1];
        mult_due[s]     <= mult_due[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    mult_first[0] <= read_first[1];
    mult_comp[0]  <= read_comp[1];
    mult_band[0]  <= read_band[1];
    for (int s = 1; s < 3; s++) begin
      mult_first[s] <= mult_first[s-1];
      mult_comp[s]  <= mult_comp[s-1];
      mult_band[s]  <= mult_band[s-1];
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // The first product of a sum brings the rounding bias, so the rounding
  // stage only shifts and saturates
  localparam logic signed [ACC_W-1:0] HB_HALF = ACC_W'(1) <<< (HB_SHIFT - 1);
  localparam logic signed [ACC_W-1:0] CF_HALF = ACC_W'(1) <<< (CF_SHIFT - 1);

  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  logic signed [ACC_W-1:0] wide_i;
  logic signed [ACC_W-1:0] wide_q;
  logic signed [ACC_W-1:0] bias;

  assign wide_i = ACC_W'(product_i);
  assign wide_q = ACC_W'(product_q);
  assign bias   = mult_comp[2] ? CF_HALF : HB_HALF;

  always_ff @(posedge clk) begin
    if (mult_product[2]) begin
      if (mult_first[2]) begin
        acc_i <= wide_i + bias;
        acc_q <= wide_q + bias;
      end else begin
        acc_i <= acc_i + wide_i;
        acc_q <= acc_q + wide_q;
      end
    end
  end

  logic       sum_done;
  logic       sum_due;
  logic       sum_comp;
  logic [1:0] sum_band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      sum_due  <= 1'b0;
    end else begin
      sum_done <= mult_product[2] & mult_last[2];
      sum_due  <= mult_product[2] & mult_due[2];
    end
  end

  always_ff @(posedge clk) begin
    sum_comp <= mult_comp[2];
    sum_band <= mult_band[2];
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  localparam int HB_SCALED_W = ACC_W - HB_SHIFT;
  localparam int CF_SCALED_W = ACC_W - CF_SHIFT;

  localparam logic signed [HB_SCALED_W-1:0] HB_MAX = HB_SCALED_W'((1 << (FIR_W - 1)) - 1);
  localparam logic signed [HB_SCALED_W-1:0] HB_MIN = -HB_SCALED_W'(1 << (FIR_W - 1));
  localparam logic signed [CF_SCALED_W-1:0] CF_MAX = CF_SCALED_W'((1 << (DET_W - 1)) - 1);
  localparam logic signed [CF_SCALED_W-1:0] CF_MIN = -CF_SCALED_W'(1 << (DET_W - 1));

  logic signed [HB_SCALED_W-1:0] hb_scaled_i;
  logic signed [HB_SCALED_W-1:0] hb_scaled_q;
  logic signed [CF_SCALED_W-1:0] cf_scaled_i;
  logic signed [CF_SCALED_W-1:0] cf_scaled_q;

  assign hb_scaled_i = acc_i[ACC_W-1:HB_SHIFT];
  assign hb_scaled_q = acc_q[ACC_W-1:HB_SHIFT];
  assign cf_scaled_i = acc_i[ACC_W-1:CF_SHIFT];
  assign cf_scaled_q = acc_q[ACC_W-1:CF_SHIFT];

  function automatic logic signed [FIR_W-1:0] clamp_halfband(input logic signed [HB_SCALED_W-1:0] value);
    if (value > HB_MAX) begin
      return HB_MAX[FIR_W-1:0];
    end else if (value < HB_MIN) begin
      return HB_MIN[FIR_W-1:0];
    end else begin
      return value[FIR_W-1:0];
    end
  endfunction

  function automatic logic signed [DET_W-1:0] clamp_comp(input logic signed [CF_SCALED_W-1:0] value);
    if (value > CF_MAX) begin
      return CF_MAX[DET_W-1:0];
    end else if (value < CF_MIN) begin
      return CF_MIN[DET_W-1:0];
    end else begin
      return value[DET_W-1:0];
    end
  endfunction

  // Halfband result
  always_ff @(posedge clk) begin
    if (sum_done && !sum_comp) begin
      yh_i <= clamp_halfband(hb_scaled_i);
      yh_q <= clamp_halfband(hb_scaled_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      yh_write_due <= 1'b0;
    end else begin
      yh_write_due <= sum_due;
    end
  end

  // Compensation result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_done & sum_comp;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done && sum_comp) begin
      out_band <= sum_band;
      out_i    <= clamp_comp(cf_scaled_i);
      out_q    <= clamp_comp(cf_scaled_q);
    end
  end

endmodule
