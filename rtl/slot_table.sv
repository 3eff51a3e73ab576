// ----------------------------------------------------------------------------
// slot_table.sv
// Read and write slot records, free lists and copy list
// ----------------------------------------------------------------------------

module slot_table
  import kamacite_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 flush,
  input  logic                                 settled,
  input  logic                                 keep_wait,

  // Reservations ahead of the request pin register
  input  logic                                 read_ready,
  input  logic                                 write_ready,
  output logic [SLOT_W-1:0]                    read_next,
  output logic [SLOT_W-1:0]                    write_next,
  output logic                                 read_ok,
  output logic                                 write_ok,

  // Request pin register
  input  logic                                 req_valid,
  input  logic [1:0]                           req_cmd,
  input  logic [ADDR_W-1:0]                    req_addr,
  input  logic [7:0]                           req_attr,
  input  logic [1:0]                           req_core,
  input  logic [4:0]                           req_id,
  input  logic                                 req_read_live,
  input  logic                                 req_write_live,
  input  logic [SLOT_W-1:0]                    req_read_slot,
  input  logic [SLOT_W-1:0]                    req_write_slot,
  input  logic                                 req_cancel,

  // Request FIFO
  output logic                                 reqq_push,
  output request_word_t                        reqq_data,
  input  logic                                 reqq_full,

  // Compare view
  output logic [READ_SLOTS-1:0][LINE_W-1:0]    read_line,
  output logic [READ_SLOTS-1:0]                read_compare,
  output logic [READ_SLOTS-1:0]                read_ordered,
  output logic [READ_SLOTS-1:0]                read_forwardable,
  output logic [WB_SLOTS-1:0][LINE_W-1:0]      write_line,
  output logic [WB_SLOTS-1:0]                  write_compare,

  // Compare outcome, one clock after the compare
  input  logic                                 hit_own,
  input  logic [READ_SLOTS-1:0]                hit_read,
  input  logic [WB_SLOTS-1:0]                  hit_wb,
  input  logic                                 hit_forward,

  // Markers
  input  logic                                 marker_take,
  input  logic [READ_SLOTS-1:0]                marker_ordered,
  input  logic [WB_SLOTS-1:0]                  marker_released,

  // Result of a forward pushed
  input  logic                                 announce_valid,
  input  logic [SLOT_W-1:0]                    announce_slot,

  // Delivery
  input  logic [SLOT_W-1:0]                    dl_slot,
  input  logic                                 dl_start,
  input  logic                                 dl_done,
  input  logic                                 dl_ordered,
  input  logic                                 dl_error,
  output logic [1:0]                           dl_core,
  output logic [4:0]                           dl_id,
  output logic                                 dl_cap_shared,
  output logic                                 dl_cap_invalid,
  output logic                                 error_valid,
  output logic [SLOT_W-1:0]                    error_slot,

  // Forward copies
  output logic                                 copy_ready,
  output logic [SLOT_W-1:0]                    copy_read_slot,
  output logic [SLOT_W-1:0]                    copy_write_slot,
  output logic                                 copy_error,
  input  logic                                 copy_start,
  input  logic                                 copy_done,
  input  logic [SLOT_W-1:0]                    copy_done_slot,
  input  logic [SLOT_W-1:0]                    copy_done_wslot,

  // Writeback data in
  input  logic                                 wb_line_done,
  input  logic [SLOT_W-1:0]                    wb_line_slot,

  // Lines kept over a fabric reset
  output logic                                 keep_ok,
  output logic [SLOT_W-1:0]                    keep_next,
  input  logic                                 keep_take,
  input  logic [LINE_W-1:0]                    keep_line,
  output logic                                 keep_hold,
  output logic                                 keep_ready_want,
  output logic [SLOT_W-1:0]                    keep_ready_slot,
  input  logic                                 keep_ready_grant,
  output logic [WB_SLOTS-1:0]                  write_release,
  output logic [WB_SLOTS-1:0]                  write_kept,
  output logic                                 copy_kept_pending,
  input  logic [WB_SLOTS-1:0]                  write_free_sync,

  output logic                                 busy
);

  // --------------------------------------------------------------------------
  // Lowest set bit
  // --------------------------------------------------------------------------

  // Each bit is qualified by an OR tree of the bits below it and the index is
  // an OR of the one-hot result, so the depth grows with log2 of the width
  function automatic logic [SLOT_W:0] lowest_set(input logic [31:0] bits);
    logic [31:0]       first;
    logic [31:0]       plane;
    logic [SLOT_W-1:0] index;
    for (int i = 0; i < 32; i++) begin
      first[i] = bits[i] && !(|(bits & ((32'd1 << i) - 32'd1)));
    end
    for (int b = 0; b < SLOT_W; b++) begin
      for (int i = 0; i < 32; i++) begin
        plane[i] = first[i] && ((i >> b) & 1) == 1;
      end
      index[b] = |plane;
    end
    return {|bits, index};
  endfunction

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic                  capture_read;
  logic                  capture_write;
  logic                  return_read;
  logic                  return_write;
  logic [READ_SLOTS-1:0] read_write_onehot;
  logic [WB_SLOTS-1:0]   write_write_onehot;

  // A reservation that moved without a capture of its kind returns a clock
  // after the edge
  assign capture_write = req_valid && (req_cmd == CORE_WRITEBACK);
  assign capture_read  = req_valid && (req_cmd != CORE_WRITEBACK);
  assign return_read   = req_read_live && !capture_read;
  assign return_write  = req_write_live && !capture_write;

  always_comb begin
    for (int i = 0; i < READ_SLOTS; i++) begin
      read_write_onehot[i] = capture_read && (req_read_slot == SLOT_W'(i));
    end
    for (int s = 0; s < WB_SLOTS; s++) begin
      write_write_onehot[s] = capture_write && (req_write_slot == SLOT_W'(s));
    end
  end

  // Requests are pushed only while the fabric side is up. A kept line is
  // pushed only while both readies are low, so it never meets a capture.
  logic              keep_push;
  logic [SLOT_W-1:0] keep_push_slot;
  logic [LINE_W-1:0] keep_push_line;

  assign reqq_push = (req_valid && !flush) || keep_push;

  always_comb begin
    if (keep_push) begin
      reqq_data.cmd  = CORE_WRITEBACK;
      reqq_data.addr = {keep_push_line, 6'd0};
      reqq_data.attr = '0;
      reqq_data.slot = keep_push_slot;
    end else begin
      reqq_data.cmd  = req_cmd;
      reqq_data.addr = req_addr;
      reqq_data.attr = req_attr;
      reqq_data.slot = capture_write ? req_write_slot : req_read_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Read slot records
  // --------------------------------------------------------------------------

  logic [LINE_W-1:0]     read_line_q  [READ_SLOTS];
  logic [1:0]            read_core    [READ_SLOTS];
  logic [4:0]            read_id      [READ_SLOTS];
  logic [READ_SLOTS-1:0] read_own;
  logic [READ_SLOTS-1:0] read_used;
  logic [READ_SLOTS-1:0] allocated;
  logic [READ_SLOTS-1:0] started;
  logic [READ_SLOTS-1:0] ordered;
  logic [READ_SLOTS-1:0] unordered;
  logic [READ_SLOTS-1:0] cap_shared;
  logic [READ_SLOTS-1:0] cap_invalid;
  logic [READ_SLOTS-1:0] forward;
  logic [READ_SLOTS-1:0] announced;
  logic [READ_SLOTS-1:0] forward_set;
  logic [READ_SLOTS-1:0] read_release;
  logic [READ_SLOTS-1:0] start_onehot;
  logic [READ_SLOTS-1:0] done_onehot;
  logic [READ_SLOTS-1:0] announce_onehot;
  logic [READ_SLOTS-1:0] copied_onehot;
  logic [READ_SLOTS-1:0] skip_onehot;
  logic                  dl_forward;
  logic                  copy_skip;

  always_comb begin
    for (int i = 0; i < READ_SLOTS; i++) begin
      start_onehot[i]    = dl_start && (dl_slot == SLOT_W'(i));
      done_onehot[i]     = dl_done && (dl_slot == SLOT_W'(i));
      announce_onehot[i] = announce_valid && (announce_slot == SLOT_W'(i));
      copied_onehot[i]   = copy_done && (copy_done_slot == SLOT_W'(i));
      skip_onehot[i]     = copy_skip && (copy_read_slot == SLOT_W'(i));
    end
  end

  // The hits of a compare arrive registered and are written one clock later.
  // Compares are at least two clocks apart, so each sees the updates of the
  // one before. A read for ownership already forwarding is not forwarded
  // again.
  assign forward_set = hit_forward ? (hit_read & read_forwardable) : '0;

  // A delivered read keeps its slot until its line has been copied and, if
  // it was ordered, until the marker that announces it. While the fabric
  // side is down no marker comes and every delivered slot is freed once its
  // copy is done.
  always_comb begin
    for (int i = 0; i < READ_SLOTS; i++) begin
      read_release[i] = read_used[i] && !allocated[i] && !forward[i] &&
                        (flush || ordered[i] || unordered[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_used <= '0;
      allocated <= '0;
      started   <= '0;
      ordered   <= '0;
      unordered <= '0;
      forward   <= '0;
      announced <= '0;
    end else begin
      for (int i = 0; i < READ_SLOTS; i++) begin
        if (read_write_onehot[i]) begin
          read_used[i] <= 1'b1;
          allocated[i] <= 1'b1;
          started[i]   <= 1'b0;
          ordered[i]   <= 1'b0;
          unordered[i] <= 1'b0;
          forward[i]   <= 1'b0;
          announced[i] <= 1'b0;
        end else begin
          if (read_release[i]) begin
            read_used[i] <= 1'b0;
          end
          if (start_onehot[i]) begin
            started[i] <= 1'b1;
          end
          // No marker comes for a read of the old fabric session, so a
          // slot in use during a flush is released without one
          if (done_onehot[i]) begin
            allocated[i] <= 1'b0;
            unordered[i] <= !dl_ordered || flush;
          end else if (flush) begin
            unordered[i] <= 1'b1;
          end
          if (marker_take && marker_ordered[i]) begin
            ordered[i] <= 1'b1;
          end
          if (forward_set[i]) begin
            forward[i] <= 1'b1;
          end else if (copied_onehot[i] || skip_onehot[i]) begin
            forward[i] <= 1'b0;
          end
          if (announce_onehot[i]) begin
            announced[i] <= 1'b1;
          end else if (copied_onehot[i] || flush) begin
            announced[i] <= 1'b0;
          end
        end
      end
    end
  end

  // A hit read is capped to shared by a reader and to invalid by an owner
  always_ff @(posedge clk) begin
    for (int i = 0; i < READ_SLOTS; i++) begin
      if (read_write_onehot[i]) begin
        cap_shared[i]  <= 1'b0;
        cap_invalid[i] <= 1'b0;
      end else if (hit_read[i]) begin
        cap_shared[i]  <= cap_shared[i] || !hit_own;
        cap_invalid[i] <= cap_invalid[i] || hit_own;
      end
    end
  end

  // Fields written once at the capture
  always_ff @(posedge clk) begin
    for (int i = 0; i < READ_SLOTS; i++) begin
      if (read_write_onehot[i]) begin
        read_line_q[i] <= req_addr[ADDR_W-1:6];
        read_core[i]   <= req_core;
        read_id[i]     <= req_id;
        read_own[i]    <= req_cmd == CORE_RD_OWN;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write slot records
  // --------------------------------------------------------------------------

  logic [LINE_W-1:0]     write_line_q [WB_SLOTS];
  logic [WB_SLOTS-1:0]   held;
  logic [WB_SLOTS-1:0]   cancelled;
  logic [WB_SLOTS-1:0]   copied;
  logic [WB_SLOTS-1:0]   line_owed;
  logic [WB_SLOTS-1:0]   line_in_onehot;
  logic [WB_SLOTS-1:0]   copy_in_onehot;
  logic [WB_SLOTS-1:0]   copy_take_onehot;
  logic [WB_SLOTS-1:0]   kept;
  logic [WB_SLOTS-1:0]   kept_ready;
  logic [WB_SLOTS-1:0]   take_mark;
  logic [WB_SLOTS-1:0]   unsent;
  logic [WB_SLOTS-1:0]   keep_held;
  logic [WB_SLOTS-1:0]   open_held;
  logic [SLOT_W-1:0]     copy_slot;
  logic                  keep_mode;
  logic                  copy_keep_mode;
  logic                  keep_use;
  logic [WB_SLOTS-1:0]   keep_onehot;
  logic [WB_SLOTS-1:0]   keep_push_onehot;
  logic [WB_SLOTS-1:0]   keep_ready_onehot;

  assign keep_mode = flush || keep_wait;

  always_comb begin
    for (int s = 0; s < WB_SLOTS; s++) begin
      line_in_onehot[s]    = wb_line_done && (wb_line_slot == SLOT_W'(s));
      copy_in_onehot[s]    = copy_done && (copy_done_wslot == SLOT_W'(s));
      copy_take_onehot[s]  = copy_start && !copy_keep_mode && (copy_slot == SLOT_W'(s));
      keep_onehot[s]       = keep_use && (keep_next == SLOT_W'(s));
      keep_push_onehot[s]  = keep_push && (keep_push_slot == SLOT_W'(s));
      keep_ready_onehot[s] = keep_ready_grant && (keep_ready_slot == SLOT_W'(s));
      unsent[s]            = (write_free_sync[s] == take_mark[s]) && !(copied[s] && cancelled[s]);
      open_held[s]         = held[s] && !kept[s] && !kept_ready[s];
      keep_held[s]         = settled && open_held[s] && unsent[s];
      write_release[s]     = (marker_take && marker_released[s]) ||
                             (settled && open_held[s] && !unsent[s]);
    end
  end

  assign write_kept = kept | kept_ready;

  // Every write slot that the fabric side has not released when a fabric
  // reset comes is kept: a writeback, with its data in or still owed, a
  // cancelled writeback whose snoop data was not read, and a forward copy.
  // The fabric side flips the slot's write-free toggle at each release, and
  // its value is recorded when the slot is taken, so once the flush has
  // settled an unmoved toggle shows a line never sent. A copy of a fill with
  // a double-bit error is marked cancelled and is never kept.
  always_ff @(posedge clk) begin
    for (int s = 0; s < WB_SLOTS; s++) begin
      if (write_write_onehot[s] || copy_take_onehot[s] || keep_onehot[s]) begin
        take_mark[s] <= write_free_sync[s];
      end
    end
  end

  // A slot owes its line from its capture or copy until the line is in
  always_ff @(posedge clk) begin
    if (rst) begin
      line_owed <= '0;
    end else begin
      for (int s = 0; s < WB_SLOTS; s++) begin
        if (write_write_onehot[s] || copy_take_onehot[s] || (keep_onehot[s] && !keep_take)) begin
          line_owed[s] <= 1'b1;
        end else if (keep_onehot[s] || line_in_onehot[s] || copy_in_onehot[s]) begin
          line_owed[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held      <= '0;
      cancelled <= '0;
      copied    <= '0;
    end else begin
      for (int s = 0; s < WB_SLOTS; s++) begin
        if (keep_onehot[s]) begin
          held[s]      <= 1'b1;
          cancelled[s] <= 1'b0;
          copied[s]    <= 1'b0;
        end else if (write_write_onehot[s]) begin
          held[s]      <= 1'b1;
          cancelled[s] <= req_cancel;
          copied[s]    <= 1'b0;
        end else if (copy_take_onehot[s]) begin
          held[s]      <= 1'b1;
          cancelled[s] <= copy_error;
          copied[s]    <= 1'b1;
        end else begin
          if (write_release[s]) begin
            held[s]    <= 1'b0;
          end
          if (keep_held[s]) begin
            copied[s]  <= 1'b0;
          end
          if (hit_wb[s]) begin
            cancelled[s] <= 1'b1;
          end else if (flush && (kept[s] || kept_ready[s])) begin
            cancelled[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < WB_SLOTS; s++) begin
      if (write_write_onehot[s]) begin
        write_line_q[s] <= req_addr[ADDR_W-1:6];
      end else if (keep_onehot[s] && keep_take) begin
        write_line_q[s] <= keep_line;
      end else if (keep_onehot[s] || copy_take_onehot[s]) begin
        write_line_q[s] <= read_line_q[copy_read_slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compare view
  // --------------------------------------------------------------------------

  // A read is compared while it is undelivered and not capped invalid. A read
  // for ownership that already forwards stays in the compare as a shared
  // read, so a later reader sees a clean copy and a later owner caps it to
  // invalid. A forward copy is never compared.
  always_comb begin
    for (int i = 0; i < READ_SLOTS; i++) begin
      read_line[i]        = read_line_q[i];
      read_compare[i]     = allocated[i] && !started[i] && !cap_invalid[i];
      read_ordered[i]     = ordered[i];
      read_forwardable[i] = read_own[i] && !forward[i];
    end
    for (int s = 0; s < WB_SLOTS; s++) begin
      write_line[s]    = write_line_q[s];
      write_compare[s] = held[s] && !copied[s] && !cancelled[s];
    end
  end

  // --------------------------------------------------------------------------
  // Delivery view
  // --------------------------------------------------------------------------

  // A fill whose beat 0 loads at the compare edge reaches beat 1 before the
  // hit is written, so delivery also looks at the registered hits
  always_comb begin
    dl_core        = read_core[dl_slot];
    dl_id          = read_id[dl_slot];
    dl_cap_shared  = cap_shared[dl_slot] || (hit_read[dl_slot] && !hit_own);
    dl_cap_invalid = cap_invalid[dl_slot] || (hit_read[dl_slot] && hit_own);
    dl_forward     = forward[dl_slot] || forward_set[dl_slot];
  end

  // Reads still owed a completion while the fabric side is down. The pick is
  // registered; it is used only with the fill pipeline empty, two clocks
  // after the previous pick has set its started flag.
  logic [READ_SLOTS-1:0] error_owed;
  logic [SLOT_W-1:0]     error_pick;
  logic                  error_pick_valid;

  assign error_owed = allocated & ~started;
  assign {error_pick_valid, error_pick} = lowest_set(error_owed);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
      error_slot  <= '0;
    end else begin
      error_valid <= error_pick_valid;
      error_slot  <= error_pick;
    end
  end

  // --------------------------------------------------------------------------
  // Read slot free list
  // --------------------------------------------------------------------------

  // The lowest free slot is picked a clock ahead, so a reservation is ready
  // at every edge at which ready may move it into the pin register
  logic [READ_SLOTS-1:0] read_free;
  logic                  read_next_valid;
  logic [SLOT_W-1:0]     read_pick;
  logic                  read_pick_valid;
  logic                  read_refill;

  assign {read_pick_valid, read_pick} = lowest_set(read_free);

  assign read_refill = !read_next_valid || read_ready;
  assign read_ok     = (read_next_valid && !read_ready) || read_pick_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_next_valid <= 1'b0;
      read_next       <= '0;
    end else if (read_refill) begin
      read_next_valid <= read_pick_valid;
      read_next       <= read_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_free <= '1;
    end else begin
      for (int i = 0; i < READ_SLOTS; i++) begin
        if (read_release[i] || (return_read && req_read_slot == SLOT_W'(i))) begin
          read_free[i] <= 1'b1;
        end else if (read_refill && read_pick_valid && read_pick == SLOT_W'(i)) begin
          read_free[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write slot free list
  // --------------------------------------------------------------------------

  // A waiting forward copy takes the pick ahead of the request reservation,
  // because nothing else ends its wait
  logic [WB_SLOTS-1:0]   write_free;
  logic                  write_next_valid;
  logic [SLOT_W-1:0]     write_pick;
  logic                  write_pick_valid;
  logic                  write_refill;
  logic                  copy_slot_valid;
  logic                  copy_refill;
  logic                  copy_any;
  logic                  write_take;
  logic                  keep_refill;

  assign {write_pick_valid, write_pick} = lowest_set(32'(write_free));

  // While lines are kept a kept line takes the pick ahead of the reservation.
  // When either takes it while write_ready is high, the request reservation has
  // just moved into the pin register, which returns it a clock later, so it
  // is dropped here to avoid two owners of one slot.
  assign copy_refill  = copy_any && !copy_slot_valid && !copy_keep_mode;
  assign keep_refill  = keep_mode && !keep_ok;
  assign write_refill = (!write_next_valid || write_ready) && !copy_refill && !keep_refill;
  assign write_ok     = (write_next_valid && !write_ready) || (write_pick_valid && !copy_refill);
  assign write_take   = write_pick_valid && (copy_refill || keep_refill || write_refill);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_next_valid <= 1'b0;
      write_next       <= '0;
    end else if (write_ready && (copy_refill || keep_refill)) begin
      write_next_valid <= 1'b0;
    end else if (write_refill) begin
      write_next_valid <= write_pick_valid;
      write_next       <= write_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_slot_valid <= 1'b0;
      copy_slot       <= '0;
    end else if (copy_start || copy_keep_mode) begin
      copy_slot_valid <= 1'b0;
    end else if (copy_refill) begin
      copy_slot_valid <= write_pick_valid;
      copy_slot       <= write_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_ok   <= 1'b0;
      keep_next <= '0;
    end else if (!keep_mode || keep_use) begin
      keep_ok <= 1'b0;
    end else if (keep_refill) begin
      keep_ok   <= write_pick_valid;
      keep_next <= write_pick;
    end
  end

  // A copy's reservation that the flush drops goes back to the list, and so
  // does an unused reservation for kept lines once none waits
  always_ff @(posedge clk) begin
    if (rst) begin
      write_free <= '1;
    end else begin
      for (int s = 0; s < WB_SLOTS; s++) begin
        if (write_release[s] ||
            (return_write && req_write_slot == SLOT_W'(s)) ||
            (copy_keep_mode && copy_slot_valid && copy_slot == SLOT_W'(s)) ||
            (!keep_mode && keep_ok && keep_next == SLOT_W'(s))) begin
          write_free[s] <= 1'b1;
        end else if (write_take && write_pick == SLOT_W'(s)) begin
          write_free[s] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Kept lines
  // --------------------------------------------------------------------------

  // A kept line waits in its write slot until the drain ends. Its request
  // word then goes into the request FIFO, lowest slot first, and its
  // line-ready word follows in a later clock once its line is in, as for a
  // writeback accepted from the core. Both readies stay low until every
  // request word is in the FIFO and no kept line waits for a write slot. A
  // fabric reset before the line-ready word has gone out also lost the
  // request word, so the slot is kept again.
  logic [WB_SLOTS-1:0] keep_push_left;
  logic [SLOT_W:0]     keep_push_pick;
  logic                keep_push_valid;
  logic [SLOT_W:0]     keep_ready_pick;
  logic [WB_SLOTS-1:0] keep_ready_left;
  logic                keep_ready_valid;

  // The next slot to push and the next line-ready word are each picked a
  // clock ahead, without the slot taken in this clock, for timing. A held
  // slot never owes its line again, so a pick stays good until it is taken
  // or a flush clears it. The first push after a flush waits a clock, since
  // the flush may still add kept lines. A
  // kept writeback whose line is still owed is pushed only once its line is
  // in, or once every other kept line has been pushed and none waits for a
  // write slot. Its request would take a place on the fabric side and wait
  // there for the cluster, which may wait for a probe, and three such places
  // stop every writeback behind them.
  logic [WB_SLOTS-1:0] keep_push_in;
  logic                keep_push_owed;

  assign keep_push_in    = kept & ~line_owed & ~keep_push_onehot;
  assign keep_push_owed  = !keep_wait && !(|keep_push_in);
  assign keep_push_left  = keep_push_owed ? (kept & ~keep_push_onehot) : keep_push_in;
  assign keep_push_pick  = lowest_set(32'(keep_push_left));
  assign keep_ready_left = kept_ready & ~line_owed & ~keep_ready_onehot;
  assign keep_ready_pick = lowest_set(32'(keep_ready_left));

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      keep_push_valid  <= 1'b0;
      keep_ready_valid <= 1'b0;
    end else begin
      keep_push_valid  <= keep_push_pick[SLOT_W];
      keep_ready_valid <= keep_ready_pick[SLOT_W];
    end
  end

  always_ff @(posedge clk) begin
    keep_push_slot  <= keep_push_pick[SLOT_W-1:0];
    keep_ready_slot <= keep_ready_pick[SLOT_W-1:0];
  end

  assign keep_push       = !flush && keep_push_valid && !reqq_full && !req_valid;
  assign keep_push_line  = write_line_q[keep_push_slot];
  assign keep_ready_want = !flush && keep_ready_valid;
  assign keep_hold       = |kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      kept       <= '0;
      kept_ready <= '0;
    end else begin
      for (int s = 0; s < WB_SLOTS; s++) begin
        if (keep_onehot[s] || (flush && kept_ready[s]) || keep_held[s]) begin
          kept[s] <= 1'b1;
        end else if (keep_push_onehot[s]) begin
          kept[s] <= 1'b0;
        end
        if (keep_onehot[s] || flush || keep_ready_onehot[s]) begin
          kept_ready[s] <= 1'b0;
        end else if (keep_push_onehot[s]) begin
          kept_ready[s] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Forward copy list
  // --------------------------------------------------------------------------

  // Forwarded reads join in delivery order once the forward is final. The
  // head is copied once the result that names it has been pushed and a
  // write slot is reserved for it. Every entry on the list when the fabric
  // side goes down is kept: each is copied into the slot reserved for kept
  // lines, during the flush or after it as kept write slots are released,
  // without its result. A head whose fill had a double-bit error is dropped.
  logic [SLOT_W:0] copy_list [READ_SLOTS];
  logic [5:0]      copy_wr;
  logic [5:0]      copy_rd;
  logic            copy_join;
  logic            copy_advance;
  logic [4:0]      copy_rd_after;
  logic [SLOT_W:0] copy_at_rd;
  logic [SLOT_W:0] copy_after_rd;
  logic [SLOT_W:0] copy_head;
  logic [5:0]      copy_kept_left;

  assign copy_join      = dl_done && dl_forward;
  assign copy_any       = copy_wr != copy_rd;
  assign copy_keep_mode = flush || (copy_kept_left != 6'd0);
  assign copy_skip      = copy_keep_mode && copy_any && !copy_start && copy_error;
  assign keep_use       = keep_take || (copy_keep_mode && copy_start);

  assign copy_kept_pending = copy_kept_left != 6'd0;

  // A copy starts or is skipped in one clock, never both
  assign copy_advance = copy_start || copy_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_wr <= '0;
      copy_rd <= '0;
    end else begin
      copy_wr <= copy_wr + 6'(copy_join);
      copy_rd <= copy_rd + 6'(copy_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_join) begin
      copy_list[copy_wr[4:0]] <= {dl_error, dl_slot};
    end
  end

  // Entries on the list during the flush, counted down as they leave it
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_kept_left <= '0;
    end else if (flush) begin
      copy_kept_left <= (copy_wr + 6'(copy_join)) - (copy_rd + 6'(copy_advance));
    end else if (copy_advance && copy_kept_left != 6'd0) begin
      copy_kept_left <= copy_kept_left - 6'd1;
    end
  end

  // The head is held in a register to keep the list's read mux off the path
  // from the copy start into the read buffer address. It is loaded from the
  // entry at the next read index, or from the entry joining there, and the
  // late advance only selects between two entries already read.
  assign copy_rd_after = copy_rd[4:0] + 5'd1;

  always_comb begin
    copy_at_rd    = copy_list[copy_rd[4:0]];
    copy_after_rd = copy_list[copy_rd_after];
    if (copy_join && copy_wr[4:0] == copy_rd[4:0]) begin
      copy_at_rd = {dl_error, dl_slot};
    end
    if (copy_join && copy_wr[4:0] == copy_rd_after) begin
      copy_after_rd = {dl_error, dl_slot};
    end
  end

  always_ff @(posedge clk) begin
    copy_head <= copy_advance ? copy_after_rd : copy_at_rd;
  end

  assign {copy_error, copy_read_slot} = copy_head;
  assign copy_ready      = copy_any && (copy_keep_mode ? (keep_ok && !copy_error) : (copy_slot_valid && announced[copy_read_slot]));
  assign copy_write_slot = copy_keep_mode ? keep_next : copy_slot;

  // The drain does not wait for forward copies, which may wait for kept
  // lines to be written back first
  assign busy = (|(read_used & (allocated | ~forward))) || (|open_held);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!read_ready || read_next_valid)
        else $error("slot_table: core_req_ready without a read reservation");
      assert (!write_ready || write_next_valid)
        else $error("slot_table: core_req_wb_ready without a write reservation");
      assert (!(reqq_push && reqq_full))
        else $error("slot_table: request FIFO full");
      assert (!(capture_read && (read_used[req_read_slot] || read_free[req_read_slot])))
        else $error("slot_table: read captured into slot %0d in use", req_read_slot);
      assert (!(copy_start && !copy_ready))
        else $error("slot_table: copy started while none is ready");
      for (int i = 0; i < READ_SLOTS; i++) begin
        if (marker_take && marker_ordered[i]) begin
          assert (read_used[i] && !ordered[i])
            else $error("slot_table: marker orders read slot %0d not in use", i);
        end
        if (start_onehot[i]) begin
          assert (allocated[i] && !started[i])
            else $error("slot_table: fill of slot %0d starts twice or on a free slot", i);
        end
        if (announce_onehot[i]) begin
          assert (forward[i])
            else $error("slot_table: result of a forward names slot %0d, which has none", i);
        end
      end
      for (int s = 0; s < WB_SLOTS; s++) begin
        if (marker_take && marker_released[s]) begin
          assert (held[s])
            else $error("slot_table: marker releases write slot %0d not in use", s);
        end
        if (line_in_onehot[s]) begin
          assert (held[s] && !copied[s])
            else $error("slot_table: line for write slot %0d, which owes none", s);
        end
      end
    end
  end

endmodule
