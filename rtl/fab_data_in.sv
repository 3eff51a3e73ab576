// ----------------------------------------------------------------------------
// fab_data_in.sv
// Fill data decode and read buffer writes
// ----------------------------------------------------------------------------

module fab_data_in
  import kamacite_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    fence,
  input  logic                    flush,

  // Data-in pins
  input  logic                    fab_din_valid,
  input  logic [TAG_W-1:0]        fab_din_tag,
  input  logic                    fab_din_beat,
  input  logic [DATA_W-1:0]       fab_din_data,
  input  logic [CHECK_W-1:0]      fab_din_check,

  // Per-tag state of reads whose response has been taken
  input  logic [31:0]             tag_taken,
  input  logic [31:0]             tag_excl,
  input  logic [31:0][SLOT_W-1:0] tag_slot,

  // Second beat of a tag at the syndrome stage, tag free
  output logic                    beat_done,
  output logic [TAG_W-1:0]        beat_done_tag,

  // Read buffer write port
  output logic                    rb_wen,
  output logic [ROW_W-1:0]        rb_waddr,
  output logic [DATA_W-1:0]       rb_wdata,

  // Both beats of a read written
  output logic                    line_done,
  output logic [SLOT_W-1:0]       line_slot,
  output logic                    line_excl,
  output logic                    line_error,

  // Error counts per beat
  output logic [2:0]              ecc_single_add,
  output logic [2:0]              ecc_double_add
);

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------

  logic                pin_valid;
  logic [TAG_W-1:0]    pin_tag;
  logic                pin_beat;
  logic [DATA_W-1:0]   pin_data;
  logic [CHECK_W-1:0]  pin_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= fab_din_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_tag   <= fab_din_tag;
    pin_beat  <= fab_din_beat;
    pin_data  <= fab_din_data;
    pin_check <= fab_din_check;
  end

  // --------------------------------------------------------------------------
  // Beat bookkeeping
  // --------------------------------------------------------------------------

  // Beats of a tag that awaits no data are dropped. The beat that completes
  // its line frees the tag as it enters the syndrome stage and takes the
  // tag's slot and granted state with it.
  logic        accepted;
  logic        other_seen;
  logic        last;
  logic [31:0] beat0_seen;
  logic [31:0] beat1_seen;
  logic [31:0] tag_bit;

  assign accepted      = pin_valid & tag_taken[pin_tag];
  assign other_seen    = pin_beat ? beat0_seen[pin_tag] : beat1_seen[pin_tag];
  assign last          = accepted & other_seen;
  assign tag_bit       = 32'd1 << pin_tag;
  assign beat_done     = last;
  assign beat_done_tag = pin_tag;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      beat0_seen <= '0;
      beat1_seen <= '0;
    end else if (last) begin
      beat0_seen <= beat0_seen & ~tag_bit;
      beat1_seen <= beat1_seen & ~tag_bit;
    end else if (accepted) begin
      if (pin_beat) begin
        beat1_seen <= beat1_seen | tag_bit;
      end else begin
        beat0_seen <= beat0_seen | tag_bit;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decode pipeline
  // --------------------------------------------------------------------------

  logic                syndrome_beat_valid;
  logic                syndrome_valid;
  logic                syndrome_last;
  logic [TAG_W-1:0]    syndrome_tag;
  logic [SLOT_W-1:0]   syndrome_slot;
  logic                syndrome_beat;
  logic                syndrome_excl;
  logic [DATA_W-1:0]   corrected;
  logic [3:0]          single_error;
  logic [3:0]          double_error;
  logic                failed;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    ecc_decode u_decode (
      .clk          (clk),
      .data_in      (pin_data[64*k +: 64]),
      .check_in     (pin_check[8*k +: 8]),
      .data_out     (corrected[64*k +: 64]),
      .single_error (single_error[k]),
      .double_error (double_error[k])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_beat_valid <= 1'b0;
      syndrome_valid      <= 1'b0;
      syndrome_last       <= 1'b0;
    end else begin
      syndrome_beat_valid <= pin_valid;
      syndrome_valid      <= accepted;
      syndrome_last       <= last;
    end
  end

  always_ff @(posedge clk) begin
    syndrome_tag  <= pin_tag;
    syndrome_slot <= tag_slot[pin_tag];
    syndrome_beat <= pin_beat;
    syndrome_excl <= tag_excl[pin_tag];
  end

  assign failed = |double_error;

  // A double-bit error in beat 0 is kept with the tag until beat 1. The tag
  // cannot carry a new read's beat before then, since a new read needs a
  // presentation and a response first.
  logic [31:0] error_seen;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      error_seen <= '0;
    end else if (syndrome_valid) begin
      error_seen[syndrome_tag] <= ~syndrome_last & (failed | error_seen[syndrome_tag]);
    end
  end

  // --------------------------------------------------------------------------
  // Read buffer write and counts
  // --------------------------------------------------------------------------

  // Fill data is not written while the core side is down. Errors are counted
  // in every beat, dropped ones included.
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_wen         <= 1'b0;
      line_done      <= 1'b0;
      ecc_single_add <= '0;
      ecc_double_add <= '0;
    end else begin
      rb_wen         <= syndrome_valid & ~fence;
      line_done      <= syndrome_valid & syndrome_last & ~fence;
      ecc_single_add <= syndrome_beat_valid ? 3'(single_error[0]) + 3'(single_error[1]) + 3'(single_error[2]) + 3'(single_error[3]) : 3'd0;
      ecc_double_add <= syndrome_beat_valid ? 3'(double_error[0]) + 3'(double_error[1]) + 3'(double_error[2]) + 3'(double_error[3]) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    rb_waddr   <= {syndrome_slot, syndrome_beat};
    rb_wdata   <= corrected;
    line_excl  <= syndrome_excl;
    line_error <= failed | error_seen[syndrome_tag];
  end

  assign line_slot = rb_waddr[ROW_W-1:1];

endmodule
