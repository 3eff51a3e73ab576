// ----------------------------------------------------------------------------
// snoop_compare.sv
// Snoop head register and one-cycle compare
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
  input  logic                     xclear,
  input  logic                     flush,

  // Snoop FIFO and head register
  input  logic                     snpq_valid,
  input  snoop_word_t              snpq_data,
  output logic                     snpq_pop,
  output logic [SEQ_W-1:0]         snoop_seq,
  output logic                     snoop_own,
  output logic [ADDR_W-1:0]        snoop_addr,
  output logic [31:0]              snoop_tags,
  output logic [31:0]              snoop_slots,
  input  logic                     can_take,
  output logic                     take,
  output logic                     marker_take,

  // Queue entries
  input  logic [N-1:0][LINE_W-1:0] entry_line,
  input  logic [N-1:0][SLOT_W-1:0] entry_slot,
  input  logic [N-1:0]             entry_read,
  input  logic [N-1:0]             entry_wb,
  input  logic [N-1:0]             entry_forwardable,
  output logic [N-1:0]             hit_read,
  output logic [N-1:0]             hit_wb,

  // Request pin register and skid buffer
  input  logic                     req_wb,
  input  logic [LINE_W-1:0]        req_line,
  input  logic [SLOT_W-1:0]        req_slot,
  input  logic [1:0]               skid_wb,
  input  logic [1:0][LINE_W-1:0]   skid_line,
  input  logic [1:0][SLOT_W-1:0]   skid_slot,
  output logic                     req_hit,
  output logic [SEQ_W-1:0]         req_hit_seq,
  output logic [1:0]               skid_hit,
  output logic [SEQ_W-1:0]         skid_hit_seq,

  // Late compare against the probe register
  input  logic                     late_enable,
  input  logic [LINE_W-1:0]        probe_line,
  output logic                     late_hit,

  // Outcome for the probe slot, in the clock after the compare
  output logic                     outcome_valid,
  output logic                     out_read_hit,
  output logic                     out_forward,
  output logic                     out_wb_hit,
  output logic [SLOT_W-1:0]        out_wb_slot,
  output logic                     out_cancel,
  output logic [TAG_W-1:0]         out_cancel_tag
);

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  // The FIFO word is registered before the compare so that the FIFO's read
  // multiplexer and the compare fall in different clocks. The register is
  // part of the FIFO's read end and is cleared with it.
  snoop_word_t head;
  logic        head_valid;
  logic        head_free;
  logic        head_taken;
  logic        head_load;

  // A marker that reaches the FIFO output while a snoop waits in the head
  // register is moved into the marker register and released with that
  // snoop's compare. The clock in which a snoop may not yet be compared then
  // serves the marker, and the marker takes no compare clock from the snoop
  // behind it.
  logic        aside_valid;
  logic [31:0] aside_tags;
  logic [31:0] aside_slots;
  logic        aside_pop;

  assign take        = !flush && head_valid && !head.marker && can_take;
  assign head_taken  = !flush && head_valid && head.marker;
  assign head_free   = !head_valid || take || head_taken;
  assign head_load   = !flush && snpq_valid && head_free;
  assign aside_pop   = !flush && snpq_valid && snpq_data.marker && head_valid && !head.marker && !take;
  assign snpq_pop    = head_load || aside_pop;
  assign marker_take = head_taken || (take && aside_valid);

  always_ff @(posedge clk) begin
    if (rst || xclear) begin
      head_valid <= 1'b0;
    end else if (head_free && !flush) begin
      head_valid <= snpq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= snpq_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || xclear) begin
      aside_valid <= 1'b0;
      aside_tags  <= '0;
      aside_slots <= '0;
    end else if (aside_pop) begin
      aside_valid <= 1'b1;
      aside_tags  <= aside_tags | snpq_data.stamp;
      aside_slots <= aside_slots | snpq_data.slot_mask;
    end else if (take) begin
      aside_valid <= 1'b0;
      aside_tags  <= '0;
      aside_slots <= '0;
    end
  end

  // A marker carries its released tags in the stamp field
  assign snoop_seq   = head.seq;
  assign snoop_own   = head.own;
  assign snoop_addr  = head.addr;
  assign snoop_tags  = head.marker ? head.stamp : aside_tags;
  assign snoop_slots = head.marker ? head.slot_mask : aside_slots;

  // --------------------------------------------------------------------------
  // Line compare
  // --------------------------------------------------------------------------

  // Every term below is a flat equality and an AND, so that no term waits
  // on another
  logic [LINE_W-1:0] snoop_line;
  logic [N-1:0]      entry_match;
  logic [N-1:0]      rd_hit;
  logic [N-1:0]      wb_hit;
  logic              req_match;
  logic [1:0]        skid_match;
  logic              main_req_hit;
  logic              take_req_hit;

  assign snoop_line = head.addr[ADDR_W-1:6];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      entry_match[i] = entry_line[i] == snoop_line;
      rd_hit[i]      = entry_match[i] && entry_read[i] && head.stamp[i];
      wb_hit[i]      = entry_match[i] && entry_wb[i] && !head.stamp[i];
    end
    req_match = req_line == snoop_line;
    for (int k = 0; k < 2; k++) begin
      skid_match[k] = skid_line[k] == snoop_line;
      skid_hit[k]   = take && skid_wb[k] && skid_match[k];
    end
    main_req_hit = req_wb && req_match;
  end

  // A writeback that both the waiting probe and the new snoop hit belongs to
  // the older one
  assign take_req_hit = main_req_hit && !late_hit;

  // --------------------------------------------------------------------------
  // Registered hits
  // --------------------------------------------------------------------------

  // The compare clock ends at the hit registers and the probe register. The
  // hits are reduced to the outcome in the next clock, where the entries and
  // the probe slot's record take it. A pin or skid writeback may move on at
  // that edge, so its slot is registered with the hit.
  logic [1:0]        skid_wb_hit;
  logic              pin_wb_hit;
  logic              hit_pin;
  logic [SLOT_W-1:0] hit_pin_slot;
  logic [SLOT_W-1:0] pin_slot;

  always_comb begin
    skid_wb_hit = skid_wb & skid_match;
    pin_wb_hit  = take_req_hit || (|skid_wb_hit);
    for (int b = 0; b < SLOT_W; b++) begin
      pin_slot[b] = (take_req_hit && req_slot[b]) ||
                    (skid_wb_hit[0] && skid_slot[0][b]) ||
                    (skid_wb_hit[1] && skid_slot[1][b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outcome_valid <= 1'b0;
      hit_read      <= '0;
      hit_wb        <= '0;
      hit_pin       <= 1'b0;
    end else begin
      outcome_valid <= take;
      hit_read      <= take ? rd_hit : '0;
      hit_wb        <= take ? wb_hit : '0;
      hit_pin       <= take && pin_wb_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hit_pin_slot <= pin_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Outcome
  // --------------------------------------------------------------------------

  // A snoop that cancels a writeback takes the writeback's line as its data,
  // so a read for ownership hit by the same snoop is capped but not forwarded.
  // A read for ownership that forwards already counts as a shared read.
  // Entries keep their line and slot for the clock after the compare.
  logic [N-1:0]             forward_hit;
  logic                     queue_wb_hit;
  logic [SLOT_W-1:0][N-1:0] slot_bits;
  logic [TAG_W-1:0][N-1:0]  tag_bits;

  always_comb begin
    forward_hit  = hit_read & entry_forwardable;
    out_read_hit = |hit_read;
    queue_wb_hit = |hit_wb;
    out_wb_hit   = queue_wb_hit || hit_pin;
    out_forward  = (|forward_hit) && !out_wb_hit;
    out_cancel   = queue_wb_hit;

    // Slot and tag of the one writeback hit, one bit-plane at a time
    for (int b = 0; b < SLOT_W; b++) begin
      for (int i = 0; i < N; i++) begin
        slot_bits[b][i] = hit_wb[i] && entry_slot[i][b];
      end
      out_wb_slot[b] = (|slot_bits[b]) || (hit_pin && hit_pin_slot[b]);
    end
    for (int b = 0; b < TAG_W; b++) begin
      for (int i = 0; i < N; i++) begin
        tag_bits[b][i] = hit_wb[i] && ((i >> b) & 1) == 1;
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
      late_seq <= head.seq;
    end
  end

  // A writeback captured up to the probe's transfer edge is ahead of it
  assign late_hit     = late_enable && req_wb && (req_line == probe_line);
  assign req_hit      = (take && take_req_hit) || late_hit;
  assign req_hit_seq  = late_hit ? late_seq : head.seq;
  assign skid_hit_seq = head.seq;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && take) begin
      assert ($countones({wb_hit, take_req_hit, skid_wb_hit}) <= 1)
        else $error("snoop_compare: two writebacks hit by snoop %0d", head.seq);
    end
  end

endmodule
