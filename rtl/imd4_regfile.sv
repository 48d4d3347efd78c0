// ============================================================================
// imd4_regfile.sv  Register file of the four-lane derivative
// ============================================================================
module imd4_regfile
  import imd4_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Access from the ring domain
  input  logic                                    req,
  input  logic                                    acc_write,
  input  logic [15:0]                             acc_addr,
  input  logic [31:0]                             acc_wdata,
  output logic                                    ack,
  output logic [31:0]                             rdata_hold,
  output logic                                    err_hold,

  // Configuration
  output logic [NUM_LANES-1:0]                    lane_en,
  output logic [NUM_LANES-1:0][NUM_BANDS-1:0][31:0] freq,
  output logic [NUM_LANES-1:0][3:0]               shift,

  // Status
  input  logic                                    frame_start,
  input  logic [NUM_BANDS-1:0]                    fifo_overflow,
  input  logic [NUM_LANES-1:0]                    lane_saturate,
  input  logic [NUM_LANES-1:0]                    lane_qovf,
  input  logic [NUM_LANES-1:0][15:0]              discard_count,

  // Detector entry reads
  output logic [NUM_LANES-1:0]                    det_rd_req,
  output logic [7:0]                              det_rd_entry,
  input  logic [NUM_LANES-1:0]                    det_rd_ack,
  input  logic [NUM_LANES-1:0][ENTRY_W-1:0]       det_rd_data
);

  // ==========================================================================
  // Register addresses
  // ==========================================================================
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_LANE_EN     = 16'h0004;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_STATUS      = 16'h000C;
  localparam logic [15:0] ADDR_DISCARD     = 16'h0010;
  localparam logic [15:0] ADDR_REVISION    = 16'h0020;

  // SHIFT and FREQ of lane l stand at 0x0100 + 0x40 l, so the page is
  // addr[15:8], the lane addr[7:6] and the register addr[5:0].
  localparam logic [7:0]  PAGE_LANE        = 8'h01;
  localparam logic [5:0]  OFFSET_SHIFT     = 6'h00;
  localparam logic [5:0]  OFFSET_FREQ      = 6'h10;

  // ==========================================================================
  // Request handshake
  // ==========================================================================
  logic req_sync;

  imd_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // An access starts only after the request has been seen low since the last
  // one started or since reset. After a core reset the ring still holds the
  // interrupted request, and repeating it would reload the read-data hold
  // while the ring may be sampling it. A request that drops during a
  // detector read, as on a ring reset, gets no acknowledge.
  logic req_seen_low;
  logic pending;
  logic capture;
  logic answer_ok;

  assign capture   = req_sync & req_seen_low & ~ack & ~pending & ~(|det_rd_req);
  assign answer_ok = req_sync & ~req_seen_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen_low <= 1'b0;
    end else if (capture) begin
      req_seen_low <= 1'b0;
    end else if (!req_sync) begin
      req_seen_low <= 1'b1;
    end
  end

  // Captured access, core copy
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  // Configuration clock
  // The captured access, the configuration, the entry read address and the
  // access error flag load only in reset, the capture and the access cycle,
  // so their clock is gated.
  logic config_enable;
  logic config_clk;

  assign config_enable = ~rst_n | capture | pending;

  imd_clock_gate u_cg_config (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= capture;
    end
  end

  always_ff @(posedge config_clk) begin
    if (capture) begin
      access_write <= acc_write;
      access_addr  <= acc_addr;
      access_wdata <= acc_wdata;
    end
  end

  // ==========================================================================
  // Revision cells
  // ==========================================================================
  logic [REVISION_BITS-1:0] revision;

  imd4_revision #(
    .BITS  (REVISION_BITS),
    .VALUE (REVISION_WORD[REVISION_BITS-1:0])
  ) u_revision (
    .revision (revision)
  );

  // ==========================================================================
  // Address decode and read data
  // ==========================================================================
  logic [15:0]                 frame_count;
  logic [NUM_BANDS-1:0]        status_fifo;
  logic [NUM_LANES-1:0]        status_saturate;
  logic [NUM_LANES-1:0]        status_qovf;
  logic                        status_error;
  logic [31:0]                 status_word;
  logic [31:0]                 entry_high;

  always_comb begin
    status_word = '0;
    status_word[NUM_BANDS-1:0]   = status_fifo;
    status_word[8 +: NUM_LANES]  = status_saturate;
    status_word[16 +: NUM_LANES] = status_qovf;
    status_word[24]              = status_error;
  end

  // Lane register decode, shared by every lane region
  logic                        select_shift;
  logic [NUM_BANDS-1:0]        select_freq;
  logic [NUM_LANES-1:0]        lane_select;
  logic [NUM_LANES-1:0][31:0]  lane_read_data;

  always_comb begin
    select_shift = (access_addr[15:8] == PAGE_LANE) && (access_addr[5:0] == OFFSET_SHIFT);
    for (int band = 0; band < NUM_BANDS; band++) begin
      select_freq[band] = (access_addr[15:8] == PAGE_LANE) && (access_addr[5:0] == OFFSET_FREQ + 6'(4 * band));
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_select[lane] = (access_addr[7:6] == 2'(lane));
    end
  end

  logic                        mapped;
  logic                        writable;
  logic [31:0]                 read_value;
  logic                        hit_lane_en;
  logic                        hit_status;
  logic [NUM_LANES-1:0]        hit_entry_low;

  always_comb begin
    mapped        = 1'b0;
    writable      = 1'b0;
    read_value    = '0;
    hit_lane_en   = 1'b0;
    hit_status    = 1'b0;
    hit_entry_low = '0;

    // Global registers
    if (access_addr == ADDR_ID) begin
      mapped     = 1'b1;
      read_value = ID_WORD;
    end
    if (access_addr == ADDR_LANE_EN) begin
      mapped      = 1'b1;
      writable    = 1'b1;
      hit_lane_en = 1'b1;
      read_value  = 32'(lane_en);
    end
    if (access_addr == ADDR_FRAME_COUNT) begin
      mapped     = 1'b1;
      read_value = 32'(frame_count);
    end
    if (access_addr == ADDR_STATUS) begin
      mapped     = 1'b1;
      writable   = 1'b1;
      hit_status = 1'b1;
      read_value = status_word;
    end
    if (access_addr == ADDR_REVISION) begin
      mapped     = 1'b1;
      read_value = 32'(revision);
    end

    // Lane registers
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (access_addr == ADDR_DISCARD + 16'(4 * lane)) begin
        mapped     = 1'b1;
        read_value = 32'(discard_count[lane]);
      end
      if (lane_select[lane] && (select_shift || (|select_freq))) begin
        mapped     = 1'b1;
        writable   = 1'b1;
        read_value = read_value | lane_read_data[lane];
      end

      // Detector entries, 0x1000 per lane, low word then high word
      if (access_addr[15:12] == 4'(lane + 1) && access_addr[11] == 1'b0 && access_addr[1:0] == 2'b00) begin
        mapped = 1'b1;
        if (access_addr[2]) begin
          read_value = entry_high;
        end else begin
          hit_entry_low[lane] = 1'b1;
        end
      end
    end
  end

  // Errors: unmapped or unaligned address, or a write to a read-only register
  logic access_err;
  logic do_write;
  logic do_entry_read;

  assign access_err    = ~mapped | (access_write & ~writable);
  assign do_write      = pending & access_write & ~access_err;
  assign do_entry_read = pending & ~access_write & (|hit_entry_low);

  // ==========================================================================
  // Detector entry read
  // ==========================================================================
  logic [NUM_LANES-1:0] entry_done;
  logic                 entry_answer;
  logic [ENTRY_W-1:0]   entry_data;

  assign entry_done   = det_rd_req & det_rd_ack;
  assign entry_answer = |entry_done;

  always_comb begin
    entry_data = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (entry_done[lane]) begin
        entry_data = det_rd_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_rd_req <= '0;
    end else if (do_entry_read) begin
      det_rd_req <= hit_entry_low;
    end else begin
      det_rd_req <= det_rd_req & ~det_rd_ack;
    end
  end

  always_ff @(posedge config_clk) begin
    if (do_entry_read) begin
      det_rd_entry <= access_addr[10:3];
    end
  end

  // High word of the last entry read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_high <= '0;
    end else if (entry_answer) begin
      entry_high <= entry_data[ENTRY_W-1:32];
    end
  end

  // ==========================================================================
  // Answer to the ring
  // ==========================================================================
  logic answer;

  assign answer = (pending & ~do_entry_read) | entry_answer;

  // The hold registers have no reset, so a core reset never changes the data
  // that the ring samples on a rising acknowledge.
  always_ff @(posedge clk) begin
    if (entry_answer) begin
      rdata_hold <= entry_data[31:0];
      err_hold   <= 1'b0;
    end else if (pending) begin
      rdata_hold <= (access_write || access_err) ? 32'd0 : read_value;
      err_hold   <= access_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (answer) begin
      ack <= answer_ok;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // ==========================================================================
  // Lane configuration regions
  // ==========================================================================
  // Each lane's registers form a unit of their own, placed above that lane.
  // Only the write data, the strobes, the selects and the read-back run
  // along the channel.
  logic write_lane_en;

  assign write_lane_en = do_write & hit_lane_en;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_config
    imd4_lane_config #(
      .LANE (lane)
    ) u_config (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .config_enable (config_enable),
      .write         (do_write),
      .write_lane_en (write_lane_en),
      .write_data    (access_wdata),
      .select_shift  (select_shift),
      .select_freq   (select_freq),
      .lane_select   (lane_select[lane]),
      .lane_en       (lane_en[lane]),
      .shift         (shift[lane]),
      .freq          (freq[lane]),
      .read_data     (lane_read_data[lane])
    );
  end

  // ==========================================================================
  // Frame counter and sticky flags
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (frame_start) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // A flag set in the cycle of its clear stays set
  logic                 status_write;
  logic [NUM_BANDS-1:0] clear_fifo;
  logic [NUM_LANES-1:0] clear_saturate;
  logic [NUM_LANES-1:0] clear_qovf;

  assign status_write   = do_write & hit_status;
  assign clear_fifo     = status_write ? access_wdata[NUM_BANDS-1:0] : '0;
  assign clear_saturate = status_write ? access_wdata[8 +: NUM_LANES] : '0;
  assign clear_qovf     = status_write ? access_wdata[16 +: NUM_LANES] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_fifo     <= '0;
      status_saturate <= '0;
      status_qovf     <= '0;
    end else begin
      status_fifo     <= (status_fifo & ~clear_fifo) | fifo_overflow;
      status_saturate <= (status_saturate & ~clear_saturate) | lane_saturate;
      status_qovf     <= (status_qovf & ~clear_qovf) | lane_qovf;
    end
  end

  // Access error flag
  // It can change only in an access cycle or in reset, so it shares the
  // configuration clock. A write to STATUS never errors, so a set and a
  // clear never meet.
  logic clear_error;

  assign clear_error = status_write & access_wdata[24];

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      status_error <= 1'b0;
    end else if (pending && access_err) begin
      status_error <= 1'b1;
    end else if (clear_error) begin
      status_error <= 1'b0;
    end
  end

endmodule
