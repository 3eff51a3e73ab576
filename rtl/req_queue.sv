// ----------------------------------------------------------------------------
// req_queue.sv
// Request entries, tag and writeback slot free lists
// ----------------------------------------------------------------------------

module req_queue
  import kamacite_pkg::*;
#(
  parameter  int REQ_QUEUE_DEPTH = 32,
  localparam int LINE_W          = ADDR_W - 6,
  localparam int N               = REQ_QUEUE_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,

  // Allocation from the head of the request stream
  input  logic                     head_valid,
  input  logic [1:0]               head_cmd,
  input  logic [ADDR_W-1:0]        head_addr,
  input  logic [7:0]               head_attr,
  input  logic [1:0]               head_core,
  input  logic [4:0]               head_id,
  input  logic [SLOT_W-1:0]        head_slot,
  input  logic                     head_cancel,
  input  logic [SEQ_W-1:0]         head_cancel_seq,
  output logic                     alloc,
  output logic                     tag_ok,
  output logic                     tagq_push,
  output logic [TAG_W-1:0]         tagq_data,
  input  logic                     tagq_full,

  // Writeback slot reservation
  input  logic                     ready,
  input  logic                     req_wb,
  input  logic [SLOT_W-1:0]        req_slot,
  input  logic                     req_slot_live,
  output logic [SLOT_W-1:0]        slot_next,
  output logic                     slot_ok,
  input  logic                     wb_line_done,
  input  logic [SLOT_W-1:0]        wb_line_slot,

  // Compare view and updates
  output logic [N-1:0][LINE_W-1:0] entry_line,
  output logic [N-1:0][SLOT_W-1:0] entry_slot,
  output logic [N-1:0]             entry_read,
  output logic [N-1:0]             entry_wb,
  output logic [N-1:0]             entry_forwardable,
  input  logic                     take,
  input  logic                     probe_own,
  input  logic [2:0]               probe_id,
  input  logic [N-1:0]             hit_read,
  input  logic [N-1:0]             hit_wb,
  input  logic                     hit_forward,
  input  logic                     marker_take,
  input  logic [31:0]              marker_tags,
  input  logic [WB_SLOTS-1:0]      marker_slots,

  // Delivery
  input  logic [TAG_W-1:0]         dl_tag,
  input  logic                     dl_start,
  input  logic                     dl_done,
  output logic [1:0]               dl_core,
  output logic [4:0]               dl_id,
  output logic                     dl_cap_shared,
  output logic                     dl_cap_invalid,
  output logic                     dl_forward,
  output logic [2:0]               dl_forward_probe,
  output logic                     error_valid,
  output logic [TAG_W-1:0]         error_tag,

  // Fabric-side read port
  input  logic [TAG_W-1:0]         entry_rd_tag,
  output entry_t                   entry_rd_data,

  output logic                     busy
);

  // --------------------------------------------------------------------------
  // Entry storage and state
  // --------------------------------------------------------------------------

  entry_t           entry   [N];
  logic [1:0]       core    [N];
  logic [4:0]       id      [N];
  logic [N-1:0]     allocated;
  logic [N-1:0]     quarantined;
  logic [N-1:0]     started;
  logic [N-1:0]     cap_shared;
  logic [N-1:0]     cap_invalid;
  logic [N-1:0]     forward;
  logic [2:0]       forward_probe [N];
  logic [N-1:0]     cancelled;

  logic [N-1:0]     tag_free;
  logic [TAG_W-1:0] tag_next;
  logic             tag_next_valid;
  logic [TAG_W-1:0] tag_pick;
  logic             tag_pick_valid;
  logic             tag_refill;

  logic [N-1:0]     alloc_onehot;
  logic [N-1:0]     marker_free;
  logic [N-1:0]     flush_free;
  logic [N-1:0]     done_onehot;
  logic [N-1:0]     start_onehot;

  // --------------------------------------------------------------------------
  // Lowest set bit
  // --------------------------------------------------------------------------

  // Each bit is qualified by an OR tree of the bits below it and the index is
  // an OR of the one-hot result, so the depth grows with log2 of the width.
  function automatic logic [TAG_W:0] lowest_set(input logic [31:0] bits);
    logic [31:0]      first;
    logic [31:0]      plane;
    logic [TAG_W-1:0] index;
    for (int i = 0; i < 32; i++) begin
      first[i] = bits[i] && !(|(bits & ((32'd1 << i) - 32'd1)));
    end
    for (int b = 0; b < TAG_W; b++) begin
      for (int i = 0; i < 32; i++) begin
        plane[i] = first[i] && ((i >> b) & 1) == 1;
      end
      index[b] = |plane;
    end
    return {|bits, index};
  endfunction

  // --------------------------------------------------------------------------
  // Tag free list
  // --------------------------------------------------------------------------

  // Lowest free tag; the pick is registered, so allocation never waits on it
  assign {tag_pick_valid, tag_pick} = lowest_set(32'(tag_free));

  assign alloc      = head_valid && tag_next_valid && (flush || !tagq_full);
  assign tag_refill = !tag_next_valid || alloc;
  assign tag_ok     = (tag_next_valid && !alloc) || tag_pick_valid;

  // Tags are pushed only while the fabric side is up
  assign tagq_push = alloc && !flush;
  assign tagq_data = tag_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_next_valid <= 1'b0;
      tag_next       <= '0;
    end else if (tag_refill) begin
      tag_next_valid <= tag_pick_valid;
      tag_next       <= tag_pick;
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      alloc_onehot[i] = alloc && (tag_next == TAG_W'(i));
      start_onehot[i] = dl_start && (dl_tag == TAG_W'(i));
      done_onehot[i]  = dl_done && (dl_tag == TAG_W'(i));
      marker_free[i]  = marker_take && marker_tags[i];
      flush_free[i]   = flush && (quarantined[i] || (allocated[i] && entry[i].cmd == CORE_WRITEBACK));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_free <= '1;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (marker_free[i] || flush_free[i]) begin
          tag_free[i] <= 1'b1;
        end else if (tag_refill && tag_pick_valid && tag_pick == TAG_W'(i)) begin
          tag_free[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compare updates
  // --------------------------------------------------------------------------

  // The hits of a compare arrive registered and are written into the
  // entries one clock later. Compares are at least two clocks apart, so each
  // compare sees the updates of the one before. A fill whose beat 0 loads at
  // the edge that ends the compare reaches beat 1 before the update is
  // written, so delivery also looks at the registered hits.
  // The probe pin register is loaded at every take, so its command and slot
  // serve as the compare's registered ownership and probe slot.
  logic         hit_own;
  logic [2:0]   hit_probe;
  logic         hit_pending;
  logic [N-1:0] forward_set;

  assign hit_own   = probe_own;
  assign hit_probe = probe_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_pending <= 1'b0;
    end else begin
      hit_pending <= take;
    end
  end

  assign forward_set = hit_forward ? (hit_read & entry_forwardable) : '0;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated   <= '0;
      quarantined <= '0;
      forward     <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (alloc_onehot[i]) begin
          allocated[i]   <= 1'b1;
          quarantined[i] <= 1'b0;
        end else if (marker_free[i] || flush_free[i]) begin
          allocated[i]   <= 1'b0;
          quarantined[i] <= 1'b0;
        end else if (done_onehot[i]) begin
          allocated[i]   <= 1'b0;
          quarantined[i] <= 1'b1;
        end

        if (alloc_onehot[i]) begin
          forward[i] <= 1'b0;
        end else if (forward_set[i]) begin
          forward[i] <= 1'b1;
        end
      end
    end
  end

  // A hit read is capped to shared by a reader and to invalid by an owner
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (alloc_onehot[i]) begin
        started[i]     <= 1'b0;
        cap_shared[i]  <= 1'b0;
        cap_invalid[i] <= 1'b0;
        cancelled[i]   <= head_cancel;
      end else begin
        if (start_onehot[i]) begin
          started[i] <= 1'b1;
        end
        if (hit_read[i]) begin
          cap_shared[i]  <= cap_shared[i] || !hit_own;
          cap_invalid[i] <= cap_invalid[i] || hit_own;
        end
        if (hit_wb[i]) begin
          cancelled[i] <= 1'b1;
        end
      end
      if (forward_set[i]) begin
        forward_probe[i] <= hit_probe;
      end
    end
  end

  // Fields written once at allocation
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (alloc_onehot[i]) begin
        entry[i].addr       <= head_addr;
        entry[i].cmd        <= head_cmd;
        entry[i].attr       <= head_attr;
        entry[i].wb_slot    <= head_slot;
        entry[i].cancel     <= head_cancel;
        entry[i].cancel_seq <= head_cancel_seq;
        core[i]             <= head_core;
        id[i]               <= head_id;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compare view
  // --------------------------------------------------------------------------

  // Eligibility is folded here so the compare sees one qualifier per entry.
  // A read for ownership that already forwards stays in the compare as a
  // shared read, so a later reader sees a clean copy and a later owner caps
  // it to invalid.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      entry_line[i]        = entry[i].addr[ADDR_W-1:6];
      entry_slot[i]        = entry[i].wb_slot;
      entry_forwardable[i] = entry[i].cmd == CORE_RD_OWN && !forward[i];
      entry_read[i]        = allocated[i] && entry[i].cmd != CORE_WRITEBACK && !started[i] &&
                             !cap_invalid[i];
      entry_wb[i]          = allocated[i] && entry[i].cmd == CORE_WRITEBACK && !cancelled[i];
    end
  end

  // --------------------------------------------------------------------------
  // Delivery view
  // --------------------------------------------------------------------------

  always_comb begin
    dl_core          = core[dl_tag];
    dl_id            = id[dl_tag];
    dl_cap_shared    = cap_shared[dl_tag] || (hit_read[dl_tag] && !hit_own);
    dl_cap_invalid   = cap_invalid[dl_tag] || (hit_read[dl_tag] && hit_own);
    dl_forward       = forward[dl_tag] || forward_set[dl_tag];
    dl_forward_probe = forward[dl_tag] ? forward_probe[dl_tag] : hit_probe;
  end

  // Reads still owed a completion while the fabric side is down. The pick is
  // registered; it is used only with the fill pipeline empty, two clocks
  // after the previous pick has set its started flag.
  logic [TAG_W-1:0] error_pick;
  logic             error_pick_valid;

  logic [N-1:0]     error_owed;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      error_owed[i] = allocated[i] && entry[i].cmd != CORE_WRITEBACK && !started[i];
    end
  end

  assign {error_pick_valid, error_pick} = lowest_set(32'(error_owed));

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
      error_tag   <= '0;
    end else begin
      error_valid <= error_pick_valid;
      error_tag   <= error_pick;
    end
  end

  assign entry_rd_data = entry[entry_rd_tag];

  // --------------------------------------------------------------------------
  // Writeback slot free list
  // --------------------------------------------------------------------------

  // A slot is reserved ahead of the request so that a writeback captured at
  // the pin already owns one; an unused reservation returns a clock later.
  logic [WB_SLOTS-1:0] slot_free;
  logic [WB_SLOTS-1:0] slot_held;
  logic [WB_SLOTS-1:0] slot_owed;
  logic                slot_next_valid;
  logic [SLOT_W-1:0]   slot_pick;
  logic                slot_pick_valid;
  logic                slot_refill;
  logic                slot_return;

  assign {slot_pick_valid, slot_pick} = lowest_set(32'(slot_free));

  assign slot_refill = !slot_next_valid || ready;
  assign slot_ok     = (slot_next_valid && !ready) || slot_pick_valid;
  assign slot_return = req_slot_live && !req_wb;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_next_valid <= 1'b0;
      slot_next       <= '0;
    end else if (slot_refill) begin
      slot_next_valid <= slot_pick_valid;
      slot_next       <= slot_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= '1;
      slot_held <= '0;
      slot_owed <= '0;
    end else begin
      for (int s = 0; s < WB_SLOTS; s++) begin
        if (req_wb && req_slot == SLOT_W'(s)) begin
          slot_held[s] <= 1'b1;
          slot_owed[s] <= 1'b1;
        end else if (wb_line_done && wb_line_slot == SLOT_W'(s)) begin
          slot_owed[s] <= 1'b0;
          if (flush) begin
            slot_held[s] <= 1'b0;
          end
        end else if ((marker_take && marker_slots[s]) || (flush && !slot_owed[s])) begin
          slot_held[s] <= 1'b0;
        end

        if ((slot_return && req_slot == SLOT_W'(s)) ||
            (marker_take && marker_slots[s]) ||
            (flush && slot_held[s] && !slot_owed[s]) ||
            (flush && slot_held[s] && wb_line_done && wb_line_slot == SLOT_W'(s))) begin
          slot_free[s] <= 1'b1;
        end else if (slot_refill && slot_pick_valid && slot_pick == SLOT_W'(s)) begin
          slot_free[s] <= 1'b0;
        end
      end
    end
  end

  assign busy = (|allocated) || (|quarantined) || (|slot_held);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!ready || slot_next_valid)
        else $error("req_queue: ready without a reserved writeback slot");
      assert (!req_wb || req_slot_live)
        else $error("req_queue: writeback captured without a slot");
      assert (!tagq_push || !tagq_full)
        else $error("req_queue: tag FIFO full");
      assert (!(take && hit_pending))
        else $error("req_queue: compares in two consecutive clocks");
      for (int i = 0; i < N; i++) begin
        if (marker_free[i]) begin
          assert (allocated[i] || quarantined[i])
            else $error("req_queue: marker releases free tag %0d", i);
        end
      end
      for (int s = 0; s < WB_SLOTS; s++) begin
        if (marker_take && marker_slots[s]) begin
          assert (slot_held[s] && !slot_owed[s])
            else $error("req_queue: marker releases writeback slot %0d not in use", s);
        end
      end
      if (dl_start) begin
        assert (allocated[dl_tag] && !started[dl_tag])
          else $error("req_queue: fill of tag %0d starts twice or on a free entry", dl_tag);
      end
    end
  end

endmodule
