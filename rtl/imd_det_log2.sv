// ============================================================================
// imd_det_log2.sv  Leading-one log2 code of the power
// ============================================================================
module imd_det_log2 (
  input  logic [31:0] power,
  output logic [7:0]  code
);

  // Ones at or above each bit, by parallel prefix
  logic [31:0] prefix [6];

  assign prefix[0] = power;

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    for (genvar k = 0; k < 32; k++) begin : g_bit
      if (k + (1 << level) < 32) begin : g_or
        assign prefix[level+1][k] = prefix[level][k] | prefix[level][k + (1 << level)];
      end else begin : g_top
        assign prefix[level+1][k] = prefix[level][k];
      end
    end
  end

  // Leading one, one-hot
  logic [31:0] leading;

  assign leading[31] = power[31];

  for (genvar k = 0; k < 31; k++) begin : g_leading
    assign leading[k] = power[k] & ~prefix[5][k+1];
  end

  // Exponent and the three bits below the leading one
  logic [34:0] extended;
  logic [4:0]  exponent;
  logic [2:0]  fraction;

  assign extended = {power, 3'b000};

  always_comb begin
    exponent = '0;
    fraction = '0;
    for (int k = 0; k < 32; k++) begin
      exponent = exponent | ({5{leading[k]}} & 5'(k));
      fraction = fraction | ({3{leading[k]}} & extended[k+2 -: 3]);
    end
  end

  assign code = {exponent, fraction};

endmodule
