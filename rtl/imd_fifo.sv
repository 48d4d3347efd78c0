// ============================================================================
// imd_fifo.sv  Flop FIFO, first word falls through
// ============================================================================
module imd_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         storage_clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  output logic                         full,
  input  logic                         pop,
  output logic [WIDTH-1:0]             pop_data,
  output logic                         empty,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CNT_W = $clog2(DEPTH + 1);

  localparam logic [PTR_W-1:0] LAST_SLOT  = PTR_W'(DEPTH - 1);
  localparam logic [CNT_W-1:0] FULL_COUNT = CNT_W'(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [CNT_W-1:0] fill;
  logic             do_push;
  logic             do_pop;

  // Accepted transfers
  assign full    = (fill == FULL_COUNT);
  assign empty   = (fill == '0);
  assign do_push = push & ~full;
  assign do_pop  = pop & ~empty;

  // Storage, no reset
  // The storage clock may be gated by the push request, so it pulses in
  // every cycle that writes an entry.
  always_ff @(posedge storage_clk) begin
    if (do_push) begin
      storage[write_ptr] <= push_data;
    end
  end

  // Pointers and fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
      end
      if (do_push && !do_pop) begin
        fill <= fill + 1'b1;
      end else if (do_pop && !do_push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // Outputs
  assign pop_data = storage[read_ptr];
  assign count    = fill;

endmodule
