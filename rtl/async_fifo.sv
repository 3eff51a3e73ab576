// ----------------------------------------------------------------------------
// async_fifo.sv
// Dual-clock FIFO with Gray-coded pointers
// ----------------------------------------------------------------------------

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                     wr_clk,
  input  logic                     wr_clear,
  input  logic                     wr_push,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_full,
  output logic [$clog2(DEPTH):0]   wr_used,

  input  logic                     rd_clk,
  input  logic                     rd_clear,
  input  logic                     rd_pop,
  output logic                     rd_valid,
  output logic [WIDTH-1:0]         rd_data
);

  localparam int ADDR_W = $clog2(DEPTH);

  // Full when the pointers differ in their two top Gray bits only
  localparam logic [ADDR_W:0] FULL_FLIP = (ADDR_W + 1)'(3) << (ADDR_W - 1);

  function automatic logic [ADDR_W:0] gray_to_binary(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] count;
    count[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    return count;
  endfunction

  // Gray code of the binary successor
  function automatic logic [ADDR_W:0] gray_increment(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] count;
    count = gray_to_binary(gray) + 1'b1;
    return count ^ (count >> 1);
  endfunction

  // Storage slot of a pointer. The low bits of the wrap-extended Gray code
  // with their top bit XORed with the wrap bit repeat the same ADDR_W-bit
  // Gray sequence in both halves, so both ends index the storage straight
  // from their Gray pointer and the read mux sees no binary conversion.
  function automatic logic [ADDR_W-1:0] slot(input logic [ADDR_W:0] gray);
    logic [ADDR_W-1:0] index;
    index = gray[ADDR_W-1:0];
    index[ADDR_W-1] = gray[ADDR_W] ^ gray[ADDR_W-1];
    return index;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic             wr_advance;
  logic [ADDR_W:0]  wr_gray;
  logic [ADDR_W:0]  wr_gray_next;
  logic [ADDR_W:0]  wr_gray_cross;
  logic [ADDR_W:0]  wr_gray_cross_next;
  logic [ADDR_W:0]  rd_gray_sync;

  logic             rd_advance;
  logic [ADDR_W:0]  rd_gray;
  logic [ADDR_W:0]  rd_gray_next;
  logic [ADDR_W:0]  rd_gray_cross;
  logic [ADDR_W:0]  rd_gray_cross_next;
  logic [ADDR_W:0]  wr_gray_sync;

  // --------------------------------------------------------------------------
  // Write end
  // --------------------------------------------------------------------------

  assign wr_full      = (wr_gray == (rd_gray_sync ^ FULL_FLIP));
  assign wr_used      = gray_to_binary(wr_gray) - gray_to_binary(rd_gray_sync);
  assign wr_advance   = wr_push && !wr_full;
  assign wr_gray_next = wr_advance ? gray_increment(wr_gray) : wr_gray;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_gray <= '0;
    end else begin
      wr_gray <= wr_gray_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_advance) begin
      storage[slot(wr_gray)] <= wr_data;
    end
  end

  // Crossing copy of the write pointer. It feeds only the far synchroniser
  // and its own successor logic, which keeps the crossing net off the
  // working pointer's fan-out. It steps from its own value because synthesis
  // merges a copy loaded from wr_gray_next with wr_gray.
  assign wr_gray_cross_next = wr_advance ? gray_increment(wr_gray_cross) : wr_gray_cross;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_gray_cross <= '0;
    end else begin
      wr_gray_cross <= wr_gray_cross_next;
    end
  end

  sync_2ff #(.WIDTH(ADDR_W + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .clear (wr_clear),
    .d     (rd_gray_cross),
    .q     (rd_gray_sync)
  );

  // --------------------------------------------------------------------------
  // Read end
  // --------------------------------------------------------------------------

  assign rd_valid     = (rd_gray != wr_gray_sync);
  assign rd_advance   = rd_pop && rd_valid;
  assign rd_gray_next = rd_advance ? gray_increment(rd_gray) : rd_gray;
  assign rd_data      = storage[slot(rd_gray)];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_gray <= '0;
    end else begin
      rd_gray <= rd_gray_next;
    end
  end

  // Crossing copy of the read pointer
  assign rd_gray_cross_next = rd_advance ? gray_increment(rd_gray_cross) : rd_gray_cross;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_gray_cross <= '0;
    end else begin
      rd_gray_cross <= rd_gray_cross_next;
    end
  end

  sync_2ff #(.WIDTH(ADDR_W + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .clear (rd_clear),
    .d     (wr_gray_cross),
    .q     (wr_gray_sync)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge wr_clk) begin
    assert (DEPTH >= 2 && (DEPTH & (DEPTH - 1)) == 0)
      else $error("async_fifo: DEPTH %0d is not a power of two", DEPTH);
    if (!wr_clear) begin
      assert ($countones(wr_gray_cross ^ wr_gray_cross_next) <= 1)
        else $error("async_fifo: write pointer %b to %b moves more than one bit", wr_gray_cross, wr_gray_cross_next);
      assert (wr_gray_cross == wr_gray)
        else $error("async_fifo: write pointer copies differ, %b and %b", wr_gray_cross, wr_gray);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_clear) begin
      assert ($countones(rd_gray_cross ^ rd_gray_cross_next) <= 1)
        else $error("async_fifo: read pointer %b to %b moves more than one bit", rd_gray_cross, rd_gray_cross_next);
      assert (rd_gray_cross == rd_gray)
        else $error("async_fifo: read pointer copies differ, %b and %b", rd_gray_cross, rd_gray);
    end
  end

endmodule
