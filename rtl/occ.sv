// ----------------------------------------------------------------------------
// occ.sv
// On-chip clock controller for one fast domain
// ----------------------------------------------------------------------------

module occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic ctl_si,
  output logic ctl_so,
  output logic clk_out
);

  logic       scan_en_slow;
  logic       scan_en_sync;
  logic       scan_en_last;
  logic [1:0] pulse_count;
  logic       pulse_enable;
  logic [1:0] ctl;
  logic       gated_clk;
  logic       func_clk;
  logic       shift_select;

  // --------------------------------------------------------------------------
  // scan_en into the PLL domain
  // --------------------------------------------------------------------------

  always_ff @(posedge scan_clk) begin
    scan_en_slow <= scan_en;
  end

  sync_2ff u_scan_en_sync (
    .clk   (pll_clk),
    .clear (1'b0),
    .d     (scan_en_slow),
    .q     (scan_en_sync)
  );

  // --------------------------------------------------------------------------
  // Pulse counter
  // --------------------------------------------------------------------------

  // Holding the count at zero while scan_en is high also clears a random
  // power-up count during the first shift, so no reset is needed here.
  always_ff @(posedge pll_clk) begin
    scan_en_last <= scan_en_sync;
    if (scan_en_sync) begin
      pulse_count <= 2'd0;
    end else if (scan_en_last) begin
      pulse_count <= ctl;
    end else if (pulse_enable) begin
      pulse_count <= pulse_count - 2'd1;
    end
  end

  assign pulse_enable = (pulse_count != 2'd0);

  // --------------------------------------------------------------------------
  // Clock path
  // --------------------------------------------------------------------------

  clock_gate u_pulse_gate (
    .clk         (pll_clk),
    .enable      (pulse_enable),
    .test_enable (1'b0),
    .gclk        (gated_clk)
  );

  clock_mux u_bypass_mux (
    .clk0    (pll_clk),
    .clk1    (gated_clk),
    .select  (test_mode),
    .clk_out (func_clk)
  );

  assign shift_select = test_mode && scan_en;

  clock_mux u_shift_mux (
    .clk0    (func_clk),
    .clk1    (scan_clk),
    .select  (shift_select),
    .clk_out (clk_out)
  );

  // --------------------------------------------------------------------------
  // Pulse-count control bits
  // --------------------------------------------------------------------------

  // ctl_si enters ctl[0] and leaves from ctl[1]
  always_ff @(posedge clk_out) begin
    if (scan_en) begin
      ctl <= {ctl[0], ctl_si};
    end
  end

  assign ctl_so = ctl[1];

endmodule
