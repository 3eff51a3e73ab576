// ----------------------------------------------------------------------------
// fab_data_in.sv
// Fill data decode and read buffer writes
// ----------------------------------------------------------------------------

module fab_data_in
  import kamacite_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                fence,
  input  logic                flush,

  // Data-in pins
  input  logic                fab_din_valid,
  input  logic [TAG_W-1:0]    fab_din_tag,
  input  logic                fab_din_beat,
  input  logic [DATA_W-1:0]   fab_din_data,
  input  logic [CHECK_W-1:0]  fab_din_check,

  // Tags whose response has been taken and whose beats are awaited
  input  logic [31:0]         expect_data,

  // Read buffer write port
  output logic                rb_wen,
  output logic [ROW_W-1:0]    rb_waddr,
  output logic [DATA_W-1:0]   rb_wdata,

  // Both beats of a tag written
  output logic                line_done,
  output logic [TAG_W-1:0]    line_tag,
  output logic                line_error,

  // Error counts per beat
  output logic [2:0]          ecc_single_add,
  output logic [2:0]          ecc_double_add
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
  // Decode pipeline
  // --------------------------------------------------------------------------

  logic                syndrome_valid;
  logic [TAG_W-1:0]    syndrome_tag;
  logic                syndrome_beat;
  logic [DATA_W-1:0]   corrected;
  logic [3:0]          single_error;
  logic [3:0]          double_error;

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
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    syndrome_tag  <= pin_tag;
    syndrome_beat <= pin_beat;
  end

  // --------------------------------------------------------------------------
  // Read buffer write and counts
  // --------------------------------------------------------------------------

  logic accepted;
  logic failed;

  // Beats of a tag that awaits no data are dropped, as is all fill data while
  // the core side is down.
  assign accepted = syndrome_valid & expect_data[syndrome_tag];
  assign failed   = |double_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_wen         <= 1'b0;
      ecc_single_add <= '0;
      ecc_double_add <= '0;
    end else begin
      rb_wen         <= accepted & ~fence;
      ecc_single_add <= syndrome_valid ? 3'(single_error[0]) + 3'(single_error[1]) + 3'(single_error[2]) + 3'(single_error[3]) : 3'd0;
      ecc_double_add <= syndrome_valid ? 3'(double_error[0]) + 3'(double_error[1]) + 3'(double_error[2]) + 3'(double_error[3]) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    rb_waddr <= {syndrome_tag, syndrome_beat};
    rb_wdata <= corrected;
  end

  // --------------------------------------------------------------------------
  // Beat bookkeeping
  // --------------------------------------------------------------------------

  logic [31:0] beat0_seen;
  logic [31:0] beat1_seen;
  logic [31:0] error_seen;
  logic [31:0] tag_bit;
  logic        other_seen;
  logic        complete;

  assign tag_bit    = 32'd1 << syndrome_tag;
  assign other_seen = syndrome_beat ? beat0_seen[syndrome_tag] : beat1_seen[syndrome_tag];
  assign complete   = accepted & other_seen;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      beat0_seen <= '0;
      beat1_seen <= '0;
      error_seen <= '0;
      line_done  <= 1'b0;
    end else begin
      line_done <= complete;
      if (complete) begin
        beat0_seen <= beat0_seen & ~tag_bit;
        beat1_seen <= beat1_seen & ~tag_bit;
        error_seen <= error_seen & ~tag_bit;
      end else if (accepted) begin
        if (syndrome_beat) begin
          beat1_seen <= beat1_seen | tag_bit;
        end else begin
          beat0_seen <= beat0_seen | tag_bit;
        end
        if (failed) begin
          error_seen <= error_seen | tag_bit;
        end
      end
    end
  end

  // The completed line's tag is the one in the row address of its last write
  assign line_tag = rb_waddr[ROW_W-1:1];

  always_ff @(posedge clk) begin
    line_error <= failed | error_seen[syndrome_tag];
  end

endmodule
