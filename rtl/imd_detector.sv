// ============================================================================
// imd_detector.sv  Log power and coherent sums, ping-pong banks
// ============================================================================
module imd_detector
  import imd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic [1:0]               in_band,
  input  logic signed [DET_W-1:0]  in_i,
  input  logic signed [DET_W-1:0]  in_q,

  input  logic                     frame_start,
  input  logic                     bin_strobe,
  input  logic [5:0]               bin,
  input  logic [3:0]               shift,

  input  logic                     rd_req,
  input  logic [7:0]               rd_entry,
  output logic                     rd_ack,
  output logic [ENTRY_W-1:0]       rd_data,

  output logic                     ram0_ce,
  output logic                     ram0_we,
  output logic [7:0]               ram0_addr,
  output logic [ENTRY_W-1:0]       ram0_wdata,
  input  logic [ENTRY_W-1:0]       ram0_rdata,
  output logic                     ram1_ce,
  output logic                     ram1_we,
  output logic [7:0]               ram1_addr,
  output logic [ENTRY_W-1:0]       ram1_wdata,
  input  logic [ENTRY_W-1:0]       ram1_rdata,

  output logic                     ev_saturate,
  output logic [15:0]              discard_count
);

  localparam int ENTRIES = NUM_BANDS * BINS;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                    input_valid;
  logic [1:0]              input_band;
  logic signed [DET_W-1:0] input_i;
  logic signed [DET_W-1:0] input_q;
  logic [3:0]              input_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_band  <= in_band;
    input_i     <= in_i;
    input_q     <= in_q;
    input_shift <= (shift > 4'(SHIFT_MAX)) ? 4'(SHIFT_MAX) : shift;
  end

  // ==========================================================================
  // Power, I*I + Q*Q
  // ==========================================================================

  logic signed [2*DET_W-1:0] square_i;
  logic signed [2*DET_W-1:0] square_q;

  imd_mult #(
    .A_W (DET_W),
    .B_W (DET_W)
  ) u_square_i (
    .clk (clk),
    .a   (input_i),
    .b   (input_i),
    .p   (square_i)
  );

  imd_mult #(
    .A_W (DET_W),
    .B_W (DET_W)
  ) u_square_q (
    .clk (clk),
    .a   (input_q),
    .b   (input_q),
    .p   (square_q)
  );

  // ==========================================================================
  // Rounded shift of I and Q
  // ==========================================================================

  // Add half
  logic [DET_W:0]          half;
  logic                    round_valid;
  logic [1:0]              round_band;
  logic signed [DET_W:0]   round_i;
  logic signed [DET_W:0]   round_q;
  logic [3:0]              round_shift;

  assign half = (input_shift == 4'd0) ? '0 : (DET_W+1)'(1) << (input_shift - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_band  <= input_band;
    round_i     <= {input_i[DET_W-1], input_i} + $signed(half);
    round_q     <= {input_q[DET_W-1], input_q} + $signed(half);
    round_shift <= input_shift;
  end

  // Arithmetic shift
  logic signed [DET_W-1:0] shifted_i;
  logic signed [DET_W-1:0] shifted_q;
  logic                    scaled_valid;
  logic [1:0]              scaled_band;
  logic signed [DET_W-1:0] scaled_i;
  logic signed [DET_W-1:0] scaled_q;

  // The rounded value always fits DET_W bits, so the top bit is dropped
  assign shifted_i = DET_W'(round_i >>> round_shift);
  assign shifted_q = DET_W'(round_q >>> round_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_band <= round_band;
    scaled_i    <= shifted_i;
    scaled_q    <= shifted_q;
  end

  // ==========================================================================
  // Power sum and log2 code
  // ==========================================================================

  logic                    power_valid;
  logic [1:0]              power_band;
  logic [31:0]             power_value;
  logic signed [DET_W-1:0] power_i;
  logic signed [DET_W-1:0] power_q;
  logic [7:0]              power_log;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    power_band  <= scaled_band;
    power_value <= square_i + square_q;
    power_i     <= scaled_i;
    power_q     <= scaled_q;
  end

  imd_det_log2 u_log2 (
    .power (power_value),
    .code  (power_log)
  );

  // ==========================================================================
  // Pending input
  // ==========================================================================

  logic                    pending_valid;
  logic [1:0]              pending_band;
  logic [7:0]              pending_log;
  logic signed [DET_W-1:0] pending_i;
  logic signed [DET_W-1:0] pending_q;
  logic                    pending_take;
  logic                    update_enable;
  logic                    update_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (power_valid) begin
      pending_valid <= 1'b1;
    end else if (pending_take) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge update_clk) begin
    if (power_valid) begin
      pending_band <= power_band;
      pending_log  <= power_log;
      pending_i    <= power_i;
      pending_q    <= power_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && power_valid) begin
      pending_never_overwritten: assert (!pending_valid || pending_take);
    end
  end

  // ==========================================================================
  // Frame and bin state
  // ==========================================================================

  logic               bank_sel;
  logic               frame_seen;
  logic [5:0]         bin_index;
  logic [ENTRIES-1:0] valid_bits [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_sel   <= 1'b0;
      frame_seen <= 1'b0;
    end else if (frame_start) begin
      bank_sel   <= ~bank_sel;
      frame_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_index <= '0;
    end else if (bin_strobe) begin
      bin_index <= bin;
    end
  end

  // ==========================================================================
  // Update sequence: read, capture, add, write
  // ==========================================================================

  logic                    update_busy;
  logic                    update_start;
  logic                    update_read;
  logic                    update_capture;
  logic                    update_add;
  logic                    update_bank;
  logic [7:0]              update_entry;
  logic [7:0]              update_log;
  logic signed [DET_W-1:0] update_i;
  logic signed [DET_W-1:0] update_q;
  logic                    update_lost;
  logic                    update_lost_now;
  logic                    update_drop;
  logic                    update_set;
  logic                    update_write;

  assign update_busy  = update_read | update_capture | update_add;
  assign pending_take = pending_valid & ~update_busy;
  assign update_start = pending_take & frame_seen;

  // Update clock
  // The pending input and the latched operands load only with a new power
  // value or at the start of an update, once in about 72 cycles.
  assign update_enable = ~rst_n | power_valid | update_start;

  imd_clock_gate u_cg_update (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_read    <= 1'b0;
      update_capture <= 1'b0;
      update_add     <= 1'b0;
    end else begin
      update_read    <= update_start;
      update_capture <= update_read;
      update_add     <= update_capture;
    end
  end

  // Bank and entry are latched at the read and kept until the write
  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      update_bank  <= 1'b0;
      update_entry <= '0;
    end else if (update_start) begin
      update_bank  <= bank_sel;
      update_entry <= {pending_band, bin_index};
    end
  end

  always_ff @(posedge update_clk) begin
    if (update_start) begin
      update_log <= pending_log;
      update_i   <= pending_i;
      update_q   <= pending_q;
    end
  end

  // A second frame start clears the bank that an update still holds. The
  // update then belongs to a frame that is gone, so its write is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_lost <= 1'b0;
    end else if (update_start) begin
      update_lost <= 1'b0;
    end else if (update_busy && frame_start && update_bank != bank_sel) begin
      update_lost <= 1'b1;
    end
  end

  assign update_lost_now = update_lost | (frame_start & (update_bank != bank_sel));

  // Old entry, zero where the valid bit is clear. The 256-way valid select
  // is registered in the capture cycle, ahead of the add.
  logic [ENTRIES-1:0] update_bank_bits;
  logic               update_select0;
  logic               update_select1;
  logic [ENTRY_W-1:0] read_word0;
  logic [ENTRY_W-1:0] read_word1;
  logic [ENTRY_W-1:0] old_word;

  assign update_bank_bits = update_bank ? valid_bits[1] : valid_bits[0];

  always_ff @(posedge clk) begin
    update_select0 <= update_bank_bits[update_entry] & ~update_bank;
    update_select1 <= update_bank_bits[update_entry] & update_bank;
  end

  always_ff @(posedge clk) begin
    read_word0 <= ram0_rdata;
    read_word1 <= ram1_rdata;
  end

  assign old_word = (read_word0 & {ENTRY_W{update_select0}}) | (read_word1 & {ENTRY_W{update_select1}});

  // Add and saturate
  logic [9:0]         old_count;
  logic [17:0]        old_log;
  logic [17:0]        old_i;
  logic [17:0]        old_q;
  logic [18:0]        sum_i;
  logic [18:0]        sum_q;
  logic               saturate_i;
  logic               saturate_q;
  logic [17:0]        clip_i;
  logic [17:0]        clip_q;
  logic [ENTRY_W-1:0] write_word;

  assign old_count = old_word[63:54];
  assign old_log   = old_word[53:36];
  assign old_i     = old_word[35:18];
  assign old_q     = old_word[17:0];

  assign sum_i = {old_i[17], old_i} + {{3{update_i[DET_W-1]}}, update_i};
  assign sum_q = {old_q[17], old_q} + {{3{update_q[DET_W-1]}}, update_q};

  assign saturate_i = sum_i[18] ^ sum_i[17];
  assign saturate_q = sum_q[18] ^ sum_q[17];

  assign clip_i = saturate_i ? {sum_i[18], {17{~sum_i[18]}}} : sum_i[17:0];
  assign clip_q = saturate_q ? {sum_q[18], {17{~sum_q[18]}}} : sum_q[17:0];

  // A full entry is always valid, so the valid bit is set without waiting
  // for the count compare.
  assign update_drop  = &old_count;
  assign update_set   = update_add & ~update_lost_now;
  assign update_write = update_set & ~update_drop;

  always_ff @(posedge clk) begin
    write_word <= {old_count + 10'd1, old_log + 18'(update_log), clip_i, clip_q};
  end

  assign ram0_wdata = write_word;
  assign ram1_wdata = write_word;

  // Saturation event, one cycle after the add to keep the add stage short
  logic update_full;
  logic sum_clipped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_full <= 1'b0;
      sum_clipped <= 1'b0;
      ev_saturate <= 1'b0;
    end else begin
      update_full <= update_add & update_drop;
      sum_clipped <= update_add & (saturate_i | saturate_q);
      ev_saturate <= update_full | sum_clipped;
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  logic [ENTRIES-1:0] set_mask;
  logic               valid_enable;
  logic               valid_clk;

  assign set_mask = ENTRIES'(update_set) << update_entry;

  // The valid bits change only at a frame start or in an update's add
  // cycle. The gate opens in every frame start cycle, so every bank swap
  // still clears the new active bank.
  assign valid_enable = ~rst_n | frame_start | update_add;

  imd_clock_gate u_cg_valid (
    .clk         (clk),
    .enable      (valid_enable),
    .test_enable (scan_en),
    .gclk        (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid_bits[0] <= '0;
      valid_bits[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (frame_start && bank_sel != b[0]) begin
          valid_bits[b] <= '0;
        end else if (update_bank == b[0]) begin
          valid_bits[b] <= valid_bits[b] | set_mask;
        end
      end
    end
  end

  // ==========================================================================
  // Discard counter
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (pending_take && !frame_seen && discard_count != 16'hFFFF) begin
      discard_count <= discard_count + 16'd1;
    end
  end

  // ==========================================================================
  // Ring read
  // ==========================================================================

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_WAIT,
    RING_READ,
    RING_CAPTURE,
    RING_OUTPUT,
    RING_DONE
  } ring_state_t;

  ring_state_t        ring_state;
  logic [7:0]         ring_entry;
  logic               ring_blocked;
  logic               ring_issue;
  logic               ring_bank;
  logic               ring_valid;
  logic [ENTRIES-1:0] ring_bank_bits;

  // Only an update that latched the readable bank before a swap blocks
  assign ring_blocked   = update_busy & (update_bank != bank_sel);
  assign ring_issue     = (ring_state == RING_WAIT) & ~ring_blocked;
  assign ring_bank_bits = bank_sel ? valid_bits[0] : valid_bits[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_state <= RING_IDLE;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (rd_req) begin
            ring_state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (!ring_blocked) begin
            ring_state <= RING_READ;
          end
        end
        RING_READ: begin
          ring_state <= RING_CAPTURE;
        end
        RING_CAPTURE: begin
          ring_state <= RING_OUTPUT;
        end
        RING_OUTPUT: begin
          ring_state <= RING_DONE;
        end
        RING_DONE: begin
          if (!rd_req) begin
            ring_state <= RING_IDLE;
          end
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ring_state == RING_IDLE) begin
      ring_entry <= rd_entry;
    end
  end

  // Bank and valid bit as they stand in the issue cycle
  always_ff @(posedge clk) begin
    if (ring_issue) begin
      ring_bank  <= ~bank_sel;
      ring_valid <= ring_bank_bits[ring_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (ring_state == RING_OUTPUT) begin
      rd_data <= ring_valid ? (ring_bank ? read_word1 : read_word0) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ack <= 1'b0;
    end else begin
      rd_ack <= (ring_state == RING_OUTPUT);
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  logic update_read0;
  logic update_read1;
  logic update_write0;
  logic update_write1;
  logic ring_read0;
  logic ring_read1;

  assign update_read0  = update_start & ~bank_sel;
  assign update_read1  = update_start & bank_sel;
  assign update_write0 = update_write & ~update_bank;
  assign update_write1 = update_write & update_bank;
  assign ring_read0    = ring_issue & bank_sel;
  assign ring_read1    = ring_issue & ~bank_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram0_ce   <= 1'b0;
      ram0_we   <= 1'b0;
      ram0_addr <= '0;
    end else begin
      ram0_ce <= update_read0 | update_write0 | ring_read0;
      ram0_we <= update_write0;
      if (update_read0) begin
        ram0_addr <= {pending_band, bin_index};
      end else if (update_write0) begin
        ram0_addr <= update_entry;
      end else if (ring_read0) begin
        ram0_addr <= ring_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram1_ce   <= 1'b0;
      ram1_we   <= 1'b0;
      ram1_addr <= '0;
    end else begin
      ram1_ce <= update_read1 | update_write1 | ring_read1;
      ram1_we <= update_write1;
      if (update_read1) begin
        ram1_addr <= {pending_band, bin_index};
      end else if (update_write1) begin
        ram1_addr <= update_entry;
      end else if (ring_read1) begin
        ram1_addr <= ring_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      single_port_ram0: assert (!((update_read0 || update_write0) && ring_read0));
      single_port_ram1: assert (!((update_read1 || update_write1) && ring_read1));
    end
  end

endmodule
