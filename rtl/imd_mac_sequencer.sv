// ============================================================================
// imd_mac_sequencer.sv  MAC engine tap sequencer and SRAM commands
// ============================================================================
module imd_mac_sequencer
  import imd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     gate_clk,
  input  logic                     gate_run,
  input  logic                     scan_en,

  // Queue head
  input  logic                     queue_empty,
  input  logic [1:0]               queue_band,
  input  logic signed [FIR_W-1:0]  queue_i,
  input  logic signed [FIR_W-1:0]  queue_q,
  output logic                     queue_pop,

  // Halfband result
  input  logic signed [FIR_W-1:0]  yh_i,
  input  logic signed [FIR_W-1:0]  yh_q,
  input  logic                     yh_write_due,

  // SRAM command
  output logic                     ram_ce,
  output logic                     ram_we,
  output logic [7:0]               ram_addr,
  output logic [63:0]              ram_wdata,

  // Tap tags, aligned with the SRAM command
  output logic                     tag_product,
  output logic                     tag_keep,
  output logic                     tag_use_yh,
  output logic                     tag_coef_sel,
  output logic [4:0]               tag_coef_index,
  output logic                     tag_first,
  output logic                     tag_last,
  output logic                     tag_comp,
  output logic                     tag_write_due,
  output logic [1:0]               tag_band
);

  typedef enum logic [1:0] {
    OP_WRITE_X   = 2'd0,
    OP_HALFBAND  = 2'd1,
    OP_COMP      = 2'd2,
    OP_WRITE_Y   = 2'd3
  } op_t;

  localparam logic [3:0] HB_LAST_STEP = 4'd8;
  localparam logic [4:0] CF_LAST_TAP  = 5'd23;
  localparam logic [3:0] HB_FILL_MAX  = 4'd15;
  localparam logic [4:0] CF_FILL_MAX  = 5'd24;

  // ==========================================================================
  // Entry register
  // ==========================================================================

  logic                    entry_valid;
  logic [1:0]              entry_band;
  logic signed [FIR_W-1:0] entry_i;
  logic signed [FIR_W-1:0] entry_q;
  logic                    entry_take;

  assign queue_pop = ~queue_empty & (~entry_valid | entry_take);

  // Context clock
  // The entry, the per-band line state and the step context load only when
  // an entry is popped or taken, so they share one clock gate.
  logic context_enable;
  logic context_clk;

  assign context_enable = ~rst_n | (gate_run & (queue_pop | entry_take));

  imd_clock_gate u_cg_context (
    .clk         (gate_clk),
    .enable      (context_enable),
    .test_enable (scan_en),
    .gclk        (context_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (queue_pop) begin
      entry_valid <= 1'b1;
    end else if (entry_take) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge context_clk) begin
    if (queue_pop) begin
      entry_band <= queue_band;
      entry_i    <= queue_i;
      entry_q    <= queue_q;
    end
  end

  // ==========================================================================
  // Per-band line state
  // ==========================================================================

  logic [3:0] n_h    [NUM_BANDS];
  logic [4:0] n_c    [NUM_BANDS];
  logic [3:0] fill_h [NUM_BANDS];
  logic [4:0] fill_c [NUM_BANDS];

  logic [3:0] band_n_h;
  logic [4:0] band_n_c;
  logic [3:0] band_fill_h;
  logic [4:0] band_fill_c;
  logic [3:0] next_fill_h;
  logic [4:0] next_fill_c;

  assign band_n_h    = n_h[entry_band];
  assign band_n_c    = n_c[entry_band];
  assign band_fill_h = fill_h[entry_band];
  assign band_fill_c = fill_c[entry_band];

  assign next_fill_h = (band_fill_h == HB_FILL_MAX) ? HB_FILL_MAX : band_fill_h + 4'd1;
  assign next_fill_c = (band_fill_c == CF_FILL_MAX) ? CF_FILL_MAX : band_fill_c + 5'd1;

  always_ff @(posedge context_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        n_h[b]    <= '0;
        n_c[b]    <= '0;
        fill_h[b] <= '0;
        fill_c[b] <= '0;
      end
    end else if (entry_take) begin
      n_h[entry_band]    <= band_n_h + 4'd1;
      fill_h[entry_band] <= next_fill_h;
      if (band_n_h[0]) begin
        n_c[entry_band]    <= band_n_c + 5'd1;
        fill_c[entry_band] <= next_fill_c;
      end
    end
  end

  // ==========================================================================
  // Step state
  // ==========================================================================

  logic                    step_valid;
  op_t                     step_op;
  logic [4:0]              step_tap;
  logic [3:0]              step_count;
  logic                    step_last;
  logic                    step_issue;
  logic                    accept;

  logic [1:0]              ctx_band;
  logic [2:0]              ctx_cf_base;
  logic [3:0]              ctx_pos_h;
  logic [4:0]              ctx_pos_c;
  logic                    ctx_odd_c;
  logic [3:0]              ctx_fill_h;
  logic [4:0]              ctx_fill_c;
  logic signed [FIR_W-1:0] ctx_i;
  logic signed [FIR_W-1:0] ctx_q;

  // The halfband result write takes the SRAM for one cycle and holds the steps
  assign step_issue = step_valid & ~yh_write_due;

  // step_last is a register, set one step ahead, to keep the queue pop short
  assign accept     = ~yh_write_due & (~step_valid | step_last);
  assign entry_take = accept & entry_valid;

  // Step control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_last  <= 1'b0;
      step_op    <= OP_WRITE_X;
      step_tap   <= '0;
      step_count <= '0;
    end else if (accept) begin
      step_valid <= entry_valid;
      step_last  <= entry_valid & ~band_n_h[0];
      step_op    <= OP_WRITE_X;
      step_tap   <= '0;
      step_count <= '0;
    end else if (step_issue) begin
      case (step_op)
        OP_WRITE_X: begin
          step_op    <= OP_HALFBAND;
          step_last  <= 1'b0;
          step_tap   <= '0;
          step_count <= '0;
        end
        OP_HALFBAND: begin
          if (step_count == HB_LAST_STEP) begin
            step_op  <= OP_COMP;
            step_tap <= 5'd1;
          end else if (step_tap == 5'd6 || step_tap == 5'd7) begin
            step_tap <= step_tap + 5'd1;
          end else begin
            step_tap <= step_tap + 5'd2;
          end
          step_last  <= (step_count == HB_LAST_STEP - 4'd1) & ~ctx_odd_c;
          step_count <= step_count + 4'd1;
        end
        OP_COMP: begin
          if (step_tap == CF_LAST_TAP) begin
            step_op <= OP_WRITE_Y;
          end
          step_last <= (step_tap == CF_LAST_TAP);
          step_tap  <= step_tap + 5'd1;
        end
        default: begin
          step_op   <= OP_WRITE_X;
          step_last <= 1'b0;
        end
      endcase
    end
  end

  // Entry context
  always_ff @(posedge context_clk) begin
    if (entry_take) begin
      ctx_band    <= entry_band;
      ctx_cf_base <= {1'b0, entry_band} + 3'd2;
      ctx_pos_h   <= band_n_h;
      ctx_pos_c   <= band_n_c;
      ctx_odd_c   <= band_n_c[0];
      ctx_fill_h  <= next_fill_h;
      ctx_fill_c  <= next_fill_c;
      ctx_i       <= entry_i;
      ctx_q       <= entry_q;
    end
  end

  // ==========================================================================
  // SRAM command and tags
  // ==========================================================================

  logic [3:0]  hb_slot;
  logic [4:0]  cf_slot;
  logic [7:0]           write_y_addr;
  logic [2*FIR_W-1:0]   x_word;
  logic [2*FIR_W-1:0]   y_word;
  logic [2*FIR_W-1:0]   write_word;

  assign hb_slot = ctx_pos_h - step_tap[3:0];
  assign cf_slot = ctx_pos_c - step_tap;
  assign x_word  = {ctx_i, ctx_q};
  assign y_word  = {yh_i, yh_q};

  // Bits above the sample pair are written as zero
  assign ram_wdata = {{(64 - 2 * FIR_W){1'b0}}, write_word};

  // Address of a halfband result that is written when it is ready
  always_ff @(posedge clk) begin
    if (step_issue && step_op == OP_HALFBAND && step_last) begin
      write_y_addr <= {ctx_cf_base, ctx_pos_c};
    end
  end

  // Command strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce        <= 1'b0;
      ram_we        <= 1'b0;
      tag_product   <= 1'b0;
      tag_last      <= 1'b0;
      tag_write_due <= 1'b0;
    end else begin
      ram_ce        <= yh_write_due | step_valid;
      ram_we        <= yh_write_due | (step_valid & (step_op == OP_WRITE_X || step_op == OP_WRITE_Y));
      tag_product   <= step_issue & (step_op != OP_WRITE_X);
      tag_last      <= step_issue & ((step_op == OP_HALFBAND && step_count == HB_LAST_STEP) || step_op == OP_WRITE_Y);
      tag_write_due <= step_issue & (step_op == OP_HALFBAND) & step_last;
    end
  end

  // Command address and data
  always_ff @(posedge clk) begin
    if (yh_write_due) begin
      ram_addr  <= write_y_addr;
      write_word <= y_word;
    end else if (step_valid) begin
      case (step_op)
        OP_WRITE_X: begin
          ram_addr  <= {2'b00, ctx_band, ctx_pos_h};
          write_word <= x_word;
        end
        OP_HALFBAND: begin
          ram_addr <= {2'b00, ctx_band, hb_slot};
        end
        OP_COMP: begin
          ram_addr <= {ctx_cf_base, cf_slot};
        end
        default: begin
          ram_addr  <= {ctx_cf_base, ctx_pos_c};
          write_word <= y_word;
        end
      endcase
    end
  end

  // Tap tags
  always_ff @(posedge clk) begin
    tag_band   <= ctx_band;
    tag_use_yh <= step_issue & (step_op == OP_WRITE_Y);
    tag_comp   <= (step_op != OP_HALFBAND);
    case (step_op)
      OP_HALFBAND: begin
        tag_keep       <= step_tap[3:0] < ctx_fill_h;
        tag_coef_sel   <= 1'b0;
        tag_coef_index <= {1'b0, step_count};
        tag_first      <= (step_count == 4'd0);
      end
      OP_COMP: begin
        tag_keep       <= step_tap < ctx_fill_c;
        tag_coef_sel   <= 1'b1;
        tag_coef_index <= step_tap;
        tag_first      <= (step_tap == 5'd1);
      end
      default: begin
        tag_keep       <= 1'b1;
        tag_coef_sel   <= 1'b1;
        tag_coef_index <= 5'd0;
        tag_first      <= 1'b0;
      end
    endcase
  end

endmodule
