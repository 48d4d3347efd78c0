// ============================================================================
// reset_xcheck_tb.sv  Four-state reset check of the control outputs
// ============================================================================
`timescale 1ns/1ps
module reset_xcheck_tb;
  import imd_pkg::*;

  localparam real CORE_HALF_NS = 0.4545;
  localparam real BUS_HALF_NS  = 0.508625;
  localparam real RING_HALF_NS = 5.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 4;

  // Register map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_LANE_EN     = 16'h0004;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_STATUS      = 16'h000C;
  localparam logic [15:0] ADDR_DISCARD     = 16'h0010;
  localparam logic [15:0] ADDR_SHIFT       = 16'h0100;
  localparam logic [15:0] ADDR_FREQ        = 16'h0110;

  logic         core_clk = 1'b0;
  logic         bus_clk  = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [3:0]   rx_valid = '0;
  logic [55:0]  rx_i = '0;
  logic [55:0]  rx_q = '0;
  logic [5:0]   frm_bin = '0;
  logic         frm_strobe = 1'b0;
  logic [255:0] txb_in_data = 'x;
  logic         txb_in_valid = 1'bx;
  wire  [255:0] txb_out_data;
  wire          txb_out_valid;
  logic         ring_psel = 1'b0;
  logic         ring_penable = 1'b0;
  logic         ring_pwrite = 1'b0;
  logic [15:0]  ring_paddr = '0;
  logic [31:0]  ring_pwdata = '0;
  wire  [31:0]  ring_prdata;
  wire          ring_pready;
  wire          ring_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  int  errors = 0;
  bit  watching = 1'b0;

  imd_top dut (.*);

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(BUS_HALF_NS)  bus_clk  = ~bus_clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic expect_known(input string what, input logic [31:0] value);
    if ($isunknown(value)) begin
      $error("XCHECK %s is unknown (%b)", what, value);
      errors++;
    end
  endtask

  task automatic expect_value(input string what, input logic [31:0] value, input logic [31:0] expected);
    if ($isunknown(value) || value !== expected) begin
      $error("XCHECK %s reads %h, expected %h", what, value, expected);
      errors++;
    end
  endtask

  // Control outputs on every ring edge once the resets are over
  always @(posedge ring_clk) begin
    if (watching) begin
      if ($isunknown({ring_pready, ring_pslverr, txb_out_valid, scan_out})) begin
        $error("XCHECK control output unknown: pready %b pslverr %b txb_out_valid %b scan_out %b",
               ring_pready, ring_pslverr, txb_out_valid, scan_out);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Ring access, APB3
  // ==========================================================================
  task automatic ring_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic error);
    int cycles = 0;
    @(negedge ring_clk);
    ring_psel    = 1'b1;
    ring_penable = 1'b0;
    ring_pwrite  = write;
    ring_paddr   = addr;
    ring_pwdata  = wdata;
    @(negedge ring_clk);
    ring_penable = 1'b1;
    do begin
      @(posedge ring_clk);
      #0.1;
      cycles++;
      if ($isunknown(ring_pready)) begin
        $error("XCHECK ring_pready unknown during access to %h", addr);
        errors++;
        break;
      end
    end while (!ring_pready && cycles < 64);
    if (!ring_pready) begin
      $error("XCHECK access to %h did not complete in 64 ring cycles", addr);
      errors++;
    end
    rdata = ring_prdata;
    error = ring_pslverr;
    @(negedge ring_clk);
    ring_psel    = 1'b0;
    ring_penable = 1'b0;
  endtask

  task automatic reg_read(input string what, input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    ring_access(1'b0, addr, 32'd0, rdata, error);
    expect_value({what, " pslverr"}, 32'(error), 32'd0);
    expect_value(what, rdata, expected);
  endtask

  task automatic reg_write(input string what, input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    ring_access(1'b1, addr, wdata, rdata, error);
    expect_value({what, " write pslverr"}, 32'(error), 32'd0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // Resets at their minimum length, from time zero
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // The bus has no reset: drive its input and let it pass both stages
    @(negedge bus_clk);
    txb_in_valid = 1'b0;
    txb_in_data  = '0;
    repeat (2) @(posedge bus_clk);

    // Synchronizers and the core-in-reset flag release within a few ring edges
    repeat (6) @(posedge ring_clk);
    watching = 1'b1;
    expect_known("ring_pready", 32'(ring_pready));
    expect_known("ring_pslverr", 32'(ring_pslverr));
    expect_known("txb_out_valid", 32'(txb_out_valid));
    expect_known("scan_out", 32'(scan_out));

    // Registers from reset
    reg_read("ID", ADDR_ID, ID_WORD);
    reg_read("LANE_EN", ADDR_LANE_EN, 32'd0);
    reg_read("FRAME_COUNT", ADDR_FRAME_COUNT, 32'd0);
    reg_read("STATUS", ADDR_STATUS, 32'd0);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      reg_read($sformatf("DISCARD_COUNT[%0d]", lane), ADDR_DISCARD + 16'(4 * lane), 32'd0);
      reg_read($sformatf("SHIFT[%0d]", lane), ADDR_SHIFT + 16'(16'h40 * lane), 32'd0);
      for (int band = 0; band < NUM_BANDS; band++) begin
        reg_read($sformatf("FREQ[%0d][%0d]", lane, band),
                 ADDR_FREQ + 16'(16'h40 * lane) + 16'(4 * band), 32'd0);
      end
    end

    // Enable every lane, whose gate was closed after reset
    reg_write("LANE_EN", ADDR_LANE_EN, 32'((1 << NUM_LANES) - 1));
    reg_read("LANE_EN", ADDR_LANE_EN, 32'((1 << NUM_LANES) - 1));
    repeat (200) @(posedge core_clk);
    reg_read("STATUS after enable", ADDR_STATUS, 32'd0);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      reg_read($sformatf("DISCARD_COUNT[%0d] after enable", lane), ADDR_DISCARD + 16'(4 * lane), 32'd0);
    end

    // One frame start, then empty bins read as zero
    @(negedge core_clk);
    frm_bin    = 6'd0;
    frm_strobe = 1'b1;
    @(negedge core_clk);
    frm_strobe = 1'b0;
    repeat (20) @(posedge core_clk);
    reg_read("FRAME_COUNT after a frame start", ADDR_FRAME_COUNT, 32'd1);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int pick = 0; pick < 3; pick++) begin
        automatic int entry = (pick == 0) ? 0 : (pick == 1) ? 63 : 255;
        automatic logic [15:0] address = 16'(16'h1000 * (lane + 1) + 8 * entry);
        reg_read($sformatf("ENTRY_LO[%0d][%0d]", lane, entry), address, 32'd0);
        reg_read($sformatf("ENTRY_HI[%0d][%0d]", lane, entry), address + 16'd4, 32'd0);
      end
    end
    reg_read("STATUS at the end", ADDR_STATUS, 32'd0);

    repeat (4) @(posedge ring_clk);
    if (errors == 0) begin
      $display("XCHECK PASS: control outputs known after minimum resets, empty bins read as zero");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Bound on the run
  initial begin
    #20000;
    $error("XCHECK time-out");
    $finish;
  end
endmodule
