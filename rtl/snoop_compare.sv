// ----------------------------------------------------------------------------
// snoop_compare.sv
// Snoop head register and one-cycle compare
// ----------------------------------------------------------------------------

module snoop_compare
  import kamacite_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              xclear,
  input  logic                              flush,

  // Snoop FIFO and head register
  input  logic                              snpq_valid,
  input  snoop_word_t                       snpq_data,
  output logic                              snpq_pop,
  output logic [SEQ_W-1:0]                  snoop_seq,
  output logic                              snoop_own,
  output logic [ADDR_W-1:0]                 snoop_addr,
  input  logic                              can_take,
  output logic                              take,

  // Markers
  output logic                              marker_take,
  output logic [READ_SLOTS-1:0]             marker_ordered,
  output logic [WB_SLOTS-1:0]               marker_released,

  // Slot records
  input  logic [READ_SLOTS-1:0][LINE_W-1:0] read_line,
  input  logic [READ_SLOTS-1:0]             read_compare,
  input  logic [READ_SLOTS-1:0]             read_ordered,
  input  logic [READ_SLOTS-1:0]             read_forwardable,
  input  logic [WB_SLOTS-1:0][LINE_W-1:0]   write_line,
  input  logic [WB_SLOTS-1:0]               write_compare,
  output logic [READ_SLOTS-1:0]             hit_read,
  output logic [WB_SLOTS-1:0]               hit_wb,

  // Request pin register
  input  logic                              req_wb,
  input  logic [LINE_W-1:0]                 req_line,
  input  logic [SLOT_W-1:0]                 req_write_slot,
  output logic                              req_cancel,

  // Late compare against the probe register
  input  logic                              late_enable,
  input  logic [LINE_W-1:0]                 probe_line,
  output logic                              late_hit,

  // Outcome for the probe slot, in the clock after the compare
  output logic                              outcome_valid,
  output logic                              out_read_hit,
  output logic                              out_forward,
  output logic [SLOT_W-1:0]                 out_read_slot,
  output logic                              out_wb_hit,
  output logic [SLOT_W-1:0]                 out_wb_slot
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
  logic                  aside_valid;
  logic [READ_SLOTS-1:0] aside_ordered;
  logic [WB_SLOTS-1:0]   aside_released;
  logic                  aside_pop;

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
      aside_valid    <= 1'b0;
      aside_ordered  <= '0;
      aside_released <= '0;
    end else if (aside_pop) begin
      aside_valid    <= 1'b1;
      aside_ordered  <= aside_ordered | snpq_data.stamp[READ_SLOTS-1:0];
      aside_released <= aside_released | snpq_data.stamp[STAMP_W-1:READ_SLOTS];
    end else if (take) begin
      aside_valid    <= 1'b0;
      aside_ordered  <= '0;
      aside_released <= '0;
    end
  end

  assign snoop_seq       = head.seq;
  assign snoop_own       = head.own;
  assign snoop_addr      = head.addr;
  assign marker_ordered  = head.marker ? head.stamp[READ_SLOTS-1:0] : aside_ordered;
  assign marker_released = head.marker ? head.stamp[STAMP_W-1:READ_SLOTS] : aside_released;

  // --------------------------------------------------------------------------
  // Line compare
  // --------------------------------------------------------------------------

  // Every term below is a flat equality and an AND, so that no term waits on
  // another. A read is ordered ahead of the snoop by its marker or by the
  // snoop's stamp; a writeback is ahead of it only once presented, which the
  // stamp shows.
  logic [LINE_W-1:0]     snoop_line;
  logic [READ_SLOTS-1:0] read_match;
  logic [WB_SLOTS-1:0]   write_match;
  logic [READ_SLOTS-1:0] read_hit;
  logic [WB_SLOTS-1:0]   write_hit;
  logic                  req_match;
  logic                  take_req_hit;

  assign snoop_line = head.addr[ADDR_W-1:6];

  always_comb begin
    for (int i = 0; i < READ_SLOTS; i++) begin
      read_match[i] = read_line[i] == snoop_line;
      read_hit[i]   = read_match[i] && read_compare[i] && (read_ordered[i] || head.stamp[i]);
    end
    for (int s = 0; s < WB_SLOTS; s++) begin
      write_match[s] = write_line[s] == snoop_line;
      write_hit[s]   = write_match[s] && write_compare[s] && !head.stamp[READ_SLOTS + s];
    end
    req_match = req_line == snoop_line;
  end

  // A writeback that both the waiting probe and the new snoop hit belongs to
  // the older one
  assign take_req_hit = req_wb && req_match && !late_hit;

  // --------------------------------------------------------------------------
  // Registered hits
  // --------------------------------------------------------------------------

  // The compare clock ends at the hit registers and the probe register. The
  // hits are reduced to the outcome in the next clock, where the slot records
  // and the probe slot's record take it. The pin register moves on at that
  // edge, so its slot is registered with the hit.
  logic              hit_pin;
  logic [SLOT_W-1:0] hit_pin_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      outcome_valid <= 1'b0;
      hit_read      <= '0;
      hit_wb        <= '0;
      hit_pin       <= 1'b0;
    end else begin
      outcome_valid <= take;
      hit_read      <= take ? read_hit : '0;
      hit_wb        <= take ? write_hit : '0;
      hit_pin       <= take && take_req_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hit_pin_slot <= req_write_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Outcome
  // --------------------------------------------------------------------------

  // A snoop that cancels a writeback takes the writeback's line as its data,
  // so a read for ownership hit by the same snoop is capped but not forwarded
  logic [READ_SLOTS-1:0]             forward_hit;
  logic [SLOT_W-1:0][READ_SLOTS-1:0] read_bits;
  logic [SLOT_W-1:0][WB_SLOTS-1:0]   write_bits;

  always_comb begin
    forward_hit  = hit_read & read_forwardable;
    out_read_hit = |hit_read;
    out_wb_hit   = (|hit_wb) || hit_pin;
    out_forward  = (|forward_hit) && !out_wb_hit;

    // Slot of the one read forwarded and of the one writeback hit, one
    // bit-plane at a time
    for (int b = 0; b < SLOT_W; b++) begin
      for (int i = 0; i < READ_SLOTS; i++) begin
        read_bits[b][i] = forward_hit[i] && ((i >> b) & 1) == 1;
      end
      for (int s = 0; s < WB_SLOTS; s++) begin
        write_bits[b][s] = hit_wb[s] && ((s >> b) & 1) == 1;
      end
      out_read_slot[b] = |read_bits[b];
      out_wb_slot[b]   = (|write_bits[b]) || (hit_pin && hit_pin_slot[b]);
    end
  end

  // --------------------------------------------------------------------------
  // Late compare
  // --------------------------------------------------------------------------

  // A writeback captured up to the probe's transfer edge is ahead of it. A
  // writeback hit in the pin register is cancelled as its record is written.
  assign late_hit   = late_enable && req_wb && (req_line == probe_line);
  assign req_cancel = (take && take_req_hit) || late_hit;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && take) begin
      assert ($countones({write_hit, take_req_hit}) <= 1)
        else $error("snoop_compare: two writebacks hit by snoop %0d", head.seq);
    end
    if (!rst && outcome_valid) begin
      assert ($countones(forward_hit) <= 1)
        else $error("snoop_compare: two reads forwarded by one snoop");
    end
  end

endmodule
