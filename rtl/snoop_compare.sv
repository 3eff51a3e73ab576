// ----------------------------------------------------------------------------
// snoop_compare.sv
// One-cycle snoop compare against queue, pin and skid
// ----------------------------------------------------------------------------

module snoop_compare
  import kamacite_pkg::*;
#(
  parameter  int REQ_QUEUE_DEPTH = 32,
  localparam int LINE_W          = ADDR_W - 6,
  localparam int N               = REQ_QUEUE_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,

  // Snoop FIFO head
  input  logic                     snpq_valid,
  input  logic                     snpq_marker,
  input  logic [SEQ_W-1:0]         snpq_seq,
  input  logic [LINE_W-1:0]        snpq_line,
  input  logic [N-1:0]             snpq_stamp,
  output logic                     snpq_pop,
  input  logic                     can_take,
  output logic                     take,
  output logic                     marker_take,

  // Queue entries
  input  logic [N-1:0][LINE_W-1:0] entry_line,
  input  logic [N-1:0][SLOT_W-1:0] entry_slot,
  input  logic [N-1:0]             entry_read,
  input  logic [N-1:0]             entry_wb,
  input  logic [N-1:0]             entry_own,
  output logic [N-1:0]             rd_hit,
  output logic [N-1:0]             wb_hit,

  // Request pin register and skid buffer
  input  logic                     req_wb,
  input  logic [LINE_W-1:0]        req_line,
  input  logic [SLOT_W-1:0]        req_slot,
  input  logic [1:0]               skid_wb,
  input  logic [1:0][LINE_W-1:0]   skid_line,
  input  logic [1:0][SLOT_W-1:0]   skid_slot,
  output logic                     req_hit,
  output logic [1:0]               skid_hit,
  output logic [SEQ_W-1:0]         hit_seq,

  // Late compare against the probe register
  input  logic                     late_enable,
  input  logic [LINE_W-1:0]        probe_line,
  output logic                     late_hit,

  // Outcome for the probe slot
  output logic                     out_read_hit,
  output logic                     out_forward,
  output logic                     out_wb_hit,
  output logic [SLOT_W-1:0]        out_wb_slot,
  output logic                     out_cancel,
  output logic [TAG_W-1:0]         out_cancel_tag
);

  // --------------------------------------------------------------------------
  // Take
  // --------------------------------------------------------------------------

  assign take        = !flush && snpq_valid && !snpq_marker && can_take;
  assign marker_take = !flush && snpq_valid && snpq_marker;
  assign snpq_pop    = take || marker_take;

  // --------------------------------------------------------------------------
  // Line compare
  // --------------------------------------------------------------------------

  // Every term below is a flat equality and an AND; the reductions are OR
  // trees over one-hot vectors so that no term waits on another.
  logic [N-1:0] entry_match;
  logic         req_match;
  logic [1:0]   skid_match;
  logic         main_req_hit;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      entry_match[i] = entry_line[i] == snpq_line;
      rd_hit[i]      = entry_match[i] && entry_read[i] && snpq_stamp[i];
      wb_hit[i]      = entry_match[i] && entry_wb[i] && !snpq_stamp[i];
    end
    req_match = req_line == snpq_line;
    for (int k = 0; k < 2; k++) begin
      skid_match[k] = skid_line[k] == snpq_line;
      skid_hit[k]   = take && skid_wb[k] && skid_match[k];
    end
    main_req_hit = req_wb && req_match;
  end

  // --------------------------------------------------------------------------
  // Reduction
  // --------------------------------------------------------------------------

  // A snoop that cancels a writeback takes the writeback's line as its data,
  // so a read for ownership hit by the same snoop is capped but not forwarded.

  logic [N-1:0]             forward_hit;
  logic                     queue_wb_hit;
  logic [1:0]               skid_wb_hit;
  logic                     pin_wb_hit;
  logic [SLOT_W-1:0][N-1:0] slot_bits;
  logic [TAG_W-1:0][N-1:0]  tag_bits;

  always_comb begin
    forward_hit  = rd_hit & entry_own;
    out_read_hit = |rd_hit;
    queue_wb_hit = |wb_hit;
    skid_wb_hit  = skid_wb & skid_match;
    pin_wb_hit   = main_req_hit || (|skid_wb_hit);
    out_wb_hit   = queue_wb_hit || pin_wb_hit;
    out_forward  = (|forward_hit) && !out_wb_hit;
    out_cancel   = queue_wb_hit;

    // Slot and tag of the one writeback hit, one bit-plane at a time
    for (int b = 0; b < SLOT_W; b++) begin
      for (int i = 0; i < N; i++) begin
        slot_bits[b][i] = wb_hit[i] && entry_slot[i][b];
      end
      out_wb_slot[b] = (|slot_bits[b]) ||
                       (main_req_hit && req_slot[b]) ||
                       (skid_wb_hit[0] && skid_slot[0][b]) ||
                       (skid_wb_hit[1] && skid_slot[1][b]);
    end
    for (int b = 0; b < TAG_W; b++) begin
      for (int i = 0; i < N; i++) begin
        tag_bits[b][i] = wb_hit[i] && ((i >> b) & 1) == 1;
      end
      out_cancel_tag[b] = |tag_bits[b];
    end
  end

  // --------------------------------------------------------------------------
  // Late compare
  // --------------------------------------------------------------------------

  logic [SEQ_W-1:0] late_seq;

  always_ff @(posedge clk) begin
    if (take) begin
      late_seq <= snpq_seq;
    end
  end

  // A writeback captured while the probe waits for acceptance is ahead of it
  assign late_hit = late_enable && req_wb && (req_line == probe_line);
  assign req_hit  = (take && main_req_hit) || late_hit;
  assign hit_seq  = take ? snpq_seq : late_seq;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && take) begin
      assert ($countones({wb_hit, main_req_hit, skid_wb_hit}) <= 1)
        else $error("snoop_compare: two writebacks hit by snoop %0d", snpq_seq);
    end
    if (!rst) begin
      assert (!(take && late_enable))
        else $error("snoop_compare: compare and late compare in one clock");
    end
  end

endmodule
