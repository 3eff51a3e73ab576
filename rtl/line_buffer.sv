// ----------------------------------------------------------------------------
// line_buffer.sv
// Four-macro line buffer, one 256-bit beat per row
// ----------------------------------------------------------------------------

module line_buffer (
  input  logic         wclk,
  input  logic         wen,
  input  logic [5:0]   waddr,
  input  logic [255:0] wdata,
  input  logic         rclk,
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [255:0] rdata
);

  // Lane k holds bits 64k to 64k+63, the bits of ECC lane k
  sram_2clk u_lane0 (
    .wclk  (wclk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata[63:0]),
    .rclk  (rclk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata[63:0])
  );

  sram_2clk u_lane1 (
    .wclk  (wclk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata[127:64]),
    .rclk  (rclk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata[127:64])
  );

  sram_2clk u_lane2 (
    .wclk  (wclk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata[191:128]),
    .rclk  (rclk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata[191:128])
  );

  sram_2clk u_lane3 (
    .wclk  (wclk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata[255:192]),
    .rclk  (rclk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata[255:192])
  );

endmodule
