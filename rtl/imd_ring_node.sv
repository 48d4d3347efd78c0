// ============================================================================
// imd_ring_node.sv  Register ring APB completer, ring clock domain
// ============================================================================
module imd_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  // APB completer
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Request to the core domain
  output logic        req,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err
);

  // Acknowledge from the core
  logic ack_sync;

  imd_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Core-in-reset flag. The pair is set at once by the core reset and released
  // on ring_clk. Its asynchronous set can still land inside a setup window, so
  // two more stages stand before any logic that reads it.
  logic core_run_async;
  logic core_run;
  logic core_in_reset;

  imd_reset_sync u_core_flag (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_run_async)
  );

  imd_sync #(
    .WIDTH (1)
  ) u_core_flag_sync (
    .clk (ring_clk),
    .d   (core_run_async),
    .q   (core_run)
  );

  assign core_in_reset = ~core_run;

  // Access decisions. A transfer is new while the node neither holds a
  // request nor completes one, and it starts only once the previous
  // acknowledge has gone low. The core-in-reset flag wins over the acknowledge.
  logic access_new;
  logic start;
  logic fail;
  logic finish;

  assign access_new = psel & penable & ~pready & ~req;
  assign start      = access_new & ~core_in_reset & ~ack_sync;
  assign fail       = core_in_reset & (req | access_new);
  assign finish     = req & ack_sync & ~core_in_reset;

  // Request level and registered response
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req     <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (fail || finish) begin
        req <= 1'b0;
      end
      pready  <= fail | finish;
      pslverr <= finish ? core_err : fail;
      prdata  <= finish ? core_rdata : 32'd0;
    end
  end

  // Captured access, held while the request is high
  always_ff @(posedge ring_clk) begin
    if (start) begin
      acc_write <= pwrite;
      acc_addr  <= paddr;
      acc_wdata <= pwdata;
    end
  end

endmodule
