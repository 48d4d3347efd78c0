// ============================================================================
// imd_nco.sv  Four-band NCO, phase accumulators and sine table
// ============================================================================
module imd_nco
  import imd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        gate_clk,
  input  logic                        gate_run,
  input  logic                        scan_en,
  input  logic [NUM_BANDS-1:0][31:0]  freq,
  input  logic                        in_valid,
  input  logic [1:0]                  in_band,
  input  logic signed [RX_W-1:0]      in_i,
  input  logic signed [RX_W-1:0]      in_q,
  output logic                        out_valid,
  output logic [1:0]                  out_band,
  output logic signed [RX_W-1:0]      out_i,
  output logic signed [RX_W-1:0]      out_q,
  output logic signed [NCO_W-1:0]     out_cos,
  output logic signed [NCO_W-1:0]     out_sin
);

  // Stages 0 to 4 carry the sample, stage 5 is the output register
  localparam int STAGES = 5;

  logic [STAGES-1:0]      valid;
  logic [1:0]             band   [STAGES];
  logic signed [RX_W-1:0] sample_i [STAGES];
  logic signed [RX_W-1:0] sample_q [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    band[0]     <= in_band;
    sample_i[0] <= in_i;
    sample_q[0] <= in_q;
    for (int s = 1; s < STAGES; s++) begin
      band[s]     <= band[s-1];
      sample_i[s] <= sample_i[s-1];
      sample_q[s] <= sample_q[s-1];
    end
  end

  // Stage 0: frequency word and one-hot band
  logic [31:0]          step;
  logic [NUM_BANDS-1:0] band_hot;

  always_ff @(posedge clk) begin
    step <= freq[in_band];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_hot <= '0;
    end else begin
      band_hot <= in_valid ? (NUM_BANDS'(1) << in_band) : '0;
    end
  end

  // Stage 1: phase accumulators
  // Each phase is kept as a 22-bit high part, a 10-bit low part and the low
  // part's carry, which is added into the high part at the band's next
  // update. The loop is then a one-hot select and a 22-bit add, and the used
  // phase (high part plus pending carry) is formed outside the loop.
  logic [21:0]          phase_high [NUM_BANDS];
  logic [9:0]           phase_low  [NUM_BANDS];
  logic [NUM_BANDS-1:0] phase_carry;
  logic [21:0]          high_now;
  logic [9:0]           low_now;
  logic                 carry_now;
  logic [9:0]           low_next;
  logic                 carry_next;
  logic [21:0]          phase_used;

  always_comb begin
    high_now  = '0;
    low_now   = '0;
    carry_now = 1'b0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      high_now  = high_now  | (phase_high[b] & {22{band_hot[b]}});
      low_now   = low_now   | (phase_low[b]  & {10{band_hot[b]}});
      carry_now = carry_now | (phase_carry[b] & band_hot[b]);
    end
  end

  assign {carry_next, low_next} = {1'b0, low_now} + {1'b0, step[9:0]};

  // The phases load only with a sample, behind a clock gate of their own.
  // One gate serves all four bands: sign-off's RTL reader keeps an array
  // written on four clocks as a memory that it cannot map.
  logic phase_enable;
  logic phase_clk;

  assign phase_enable = ~rst_n | (gate_run & (|band_hot));

  imd_clock_gate u_cg_phase (
    .clk         (gate_clk),
    .enable      (phase_enable),
    .test_enable (scan_en),
    .gclk        (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        phase_high[b]  <= '0;
        phase_low[b]   <= '0;
        phase_carry[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (band_hot[b]) begin
          phase_high[b]  <= high_now + step[31:10] + 22'(carry_now);
          phase_low[b]   <= low_next;
          phase_carry[b] <= carry_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    phase_used <= high_now + 22'(carry_now);
  end

  // Stage 2: coarse table
  logic signed [NCO_W-1:0] table_sin;
  logic signed [NCO_W-1:0] table_cos;
  logic [13:0]             table_dsin;
  logic [13:0]             table_dcos;
  logic signed [NCO_W-1:0] coarse_sin;
  logic signed [NCO_W-1:0] coarse_cos;
  logic [13:0]             slope_sin;
  logic [13:0]             slope_cos;
  logic [1:0]              quadrant [3];
  logic [11:0]             fraction;

  imd_nco_rom u_rom (
    .k  (phase_used[19:12]),
    .S  (table_sin),
    .C  (table_cos),
    .DS (table_dsin),
    .DC (table_dcos)
  );

  always_ff @(posedge clk) begin
    coarse_sin  <= table_sin;
    coarse_cos  <= table_cos;
    slope_sin   <= table_dsin;
    slope_cos   <= table_dcos;
    fraction    <= phase_used[11:0];
    quadrant[0] <= phase_used[21:20];
    quadrant[1] <= quadrant[0];
    quadrant[2] <= quadrant[1];
  end

  // Stages 3 and 4: fine correction products
  // Bits 25 to 18 of each product form the correction, the others are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] product_dcos;
  logic signed [27:0] product_dsin;
  /* verilator lint_on UNUSEDSIGNAL */

  imd_mult #(.A_W(15), .B_W(13)) u_mult_dcos (
    .clk (clk),
    .a   ({1'b0, slope_cos}),
    .b   ({1'b0, fraction}),
    .p   (product_dcos)
  );

  imd_mult #(.A_W(15), .B_W(13)) u_mult_dsin (
    .clk (clk),
    .a   ({1'b0, slope_sin}),
    .b   ({1'b0, fraction}),
    .p   (product_dsin)
  );

  // Stage 3: coarse values moved to their quadrant
  logic signed [NCO_W-1:0] base_sin [2];
  logic signed [NCO_W-1:0] base_cos [2];

  always_ff @(posedge clk) begin
    case (quadrant[0])
      2'd0:    base_sin[0] <= coarse_sin;
      2'd1:    base_sin[0] <= coarse_cos;
      2'd2:    base_sin[0] <= -coarse_sin;
      default: base_sin[0] <= -coarse_cos;
    endcase
    case (quadrant[0])
      2'd0:    base_cos[0] <= coarse_cos;
      2'd1:    base_cos[0] <= -coarse_sin;
      2'd2:    base_cos[0] <= -coarse_cos;
      default: base_cos[0] <= coarse_sin;
    endcase
    base_sin[1] <= base_sin[0];
    base_cos[1] <= base_cos[0];
  end

  // Stage 5: add the signed correction
  logic [7:0]              delta_dcos;
  logic [7:0]              delta_dsin;
  logic [7:0]              delta_for_sin;
  logic [7:0]              delta_for_cos;
  logic                    negate_sin;
  logic                    negate_cos;
  logic signed [NCO_W-1:0] term_sin;
  logic signed [NCO_W-1:0] term_cos;

  assign delta_dcos    = product_dcos[25:18];
  assign delta_dsin    = product_dsin[25:18];
  assign delta_for_sin = quadrant[2][0] ? delta_dsin : delta_dcos;
  assign delta_for_cos = quadrant[2][0] ? delta_dcos : delta_dsin;
  assign negate_sin    = quadrant[2][1] ^ quadrant[2][0];
  assign negate_cos    = ~quadrant[2][1];
  assign term_sin      = negate_sin ? ~{8'h00, delta_for_sin} : {8'h00, delta_for_sin};
  assign term_cos      = negate_cos ? ~{8'h00, delta_for_cos} : {8'h00, delta_for_cos};

  always_ff @(posedge clk) begin
    out_sin <= base_sin[1] + term_sin + NCO_W'(negate_sin);
    out_cos <= base_cos[1] + term_cos + NCO_W'(negate_cos);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    out_band <= band[STAGES-1];
    out_i    <= sample_i[STAGES-1];
    out_q    <= sample_q[STAGES-1];
  end

endmodule
