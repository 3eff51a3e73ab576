// ----------------------------------------------------------------------------
// probe_ctrl.sv
// Probe slots, results, fill delivery, forward copies and write data
// ----------------------------------------------------------------------------

module probe_ctrl
  import kamacite_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,
  input  logic                     settled,
  input  logic                     keep_wait,
  input  logic                     fill_drained,

  // Compare and its outcome one clock later
  input  logic                     take,
  input  logic                     take_own,
  input  logic [SEQ_W-1:0]         take_seq,
  input  logic [LINE_W-1:0]        take_line,
  input  logic                     outcome_valid,
  input  logic                     out_read_hit,
  input  logic                     out_forward,
  input  logic [SLOT_W-1:0]        out_read_slot,
  input  logic                     out_wb_hit,
  input  logic [SLOT_W-1:0]        out_wb_slot,
  input  logic                     late_hit,
  input  logic [SLOT_W-1:0]        req_write_slot,
  output logic                     can_take,
  output logic [PROBE_W-1:0]       take_probe,
  output logic                     late_enable,
  input  logic [PROBE_N-1:0]       probe_free,

  // Probe register
  input  logic                     probe_valid,
  input  logic                     probe_taken,
  input  logic [PROBE_W-1:0]       probe_id,
  output logic                     probe_show,

  // Probe response register
  input  logic                     prs_valid,
  input  logic [1:0]               prs_result,
  input  logic [PROBE_W-1:0]       prs_id,

  // Result FIFO
  output logic                     resq_push,
  output result_word_t             resq_data,
  input  logic                     resq_full,
  output logic                     announce_valid,
  output logic [SLOT_W-1:0]        announce_slot,

  // Write data into the write buffer
  input  logic                     wd_valid,
  input  logic                     wd_kind,
  input  logic                     wd_beat,
  input  logic [DATA_W-1:0]        wd_data,
  input  logic                     req_wb,
  output logic                     wd_block,
  output logic                     wb_line_done,
  output logic [SLOT_W-1:0]        wb_line_slot,
  output logic [5:0]               wb_owed,
  output logic                     wb_wen,
  output logic [ROW_W-1:0]         wb_waddr,
  output logic [DATA_W-1:0]        wb_wdata,
  output logic                     lineq_push,
  output line_word_t               lineq_data,
  input  logic                     lineq_full,

  // Lines kept over a fabric reset
  input  logic                     keep_ok,
  input  logic [SLOT_W-1:0]        keep_next,
  output logic                     keep_take,
  output logic [LINE_W-1:0]        keep_line,
  input  logic                     keep_ready_want,
  input  logic [SLOT_W-1:0]        keep_ready_slot,
  output logic                     keep_ready_grant,
  input  logic [WB_SLOTS-1:0]      write_release,
  input  logic [WB_SLOTS-1:0]      write_kept,
  output logic                     pinned_any,
  output logic                     pin_waiting,

  // Fill delivery from the read buffer
  input  logic                     fillq_valid,
  input  fill_word_t               fillq_data,
  output logic                     fillq_pop,
  output logic                     rb_ren,
  output logic [ROW_W-1:0]         rb_raddr,
  input  logic [DATA_W-1:0]        rb_rdata,
  output logic [SLOT_W-1:0]        dl_slot,
  output logic                     dl_start,
  output logic                     dl_done,
  output logic                     dl_ordered,
  output logic                     dl_error,
  input  logic                     dl_cap_shared,
  input  logic                     dl_cap_invalid,
  input  logic                     error_valid,
  input  logic [SLOT_W-1:0]        error_slot,

  // Forward copies
  input  logic                     copy_ready,
  input  logic [SLOT_W-1:0]        copy_read_slot,
  input  logic [SLOT_W-1:0]        copy_write_slot,
  input  logic                     copy_error,
  output logic                     copy_start,
  output logic                     copy_done,
  output logic [SLOT_W-1:0]        copy_done_slot,
  output logic [SLOT_W-1:0]        copy_done_wslot,

  // Read data register loads
  output logic                     rd_load,
  output logic                     rd_beat,
  output logic [1:0]               rd_state,
  output logic                     rd_error,

  output logic                     busy
);

  // --------------------------------------------------------------------------
  // Lowest set bit of a probe slot set
  // --------------------------------------------------------------------------

  function automatic logic [PROBE_W-1:0] lowest_probe(input logic [PROBE_N-1:0] bits);
    logic [PROBE_N-1:0] first;
    logic [PROBE_N-1:0] plane;
    logic [PROBE_W-1:0] index;
    for (int s = 0; s < PROBE_N; s++) begin
      first[s] = bits[s] && !(|(bits & ((PROBE_N'(1) << s) - PROBE_N'(1))));
    end
    for (int b = 0; b < PROBE_W; b++) begin
      for (int s = 0; s < PROBE_N; s++) begin
        plane[s] = first[s] && ((s >> b) & 1) == 1;
      end
      index[b] = |plane;
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Probe slot free list
  // --------------------------------------------------------------------------

  logic [PROBE_N-1:0] slot_busy;
  logic [PROBE_N-1:0] slot_free;
  logic [PROBE_N-1:0] slot_free_next;
  logic [PROBE_N-1:0] slot_release;
  logic [PROBE_W-1:0] probe_next;
  logic               probe_next_valid;
  logic               probe_ready;

  // The lowest free slot is picked from the next state of the free set, so a
  // slot released at an edge can be taken in the clock after it. A slot whose
  // toggle arrives while none is picked is taken straight from the toggle,
  // which saves the clock of the pick.
  assign probe_ready = probe_next_valid || (|probe_free);
  assign take_probe  = probe_next_valid ? probe_next : lowest_probe(probe_free);

  always_comb begin
    for (int s = 0; s < PROBE_N; s++) begin
      slot_free_next[s] = (slot_release[s] || slot_free[s]) && !(take && take_probe == PROBE_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free        <= '1;
      probe_next_valid <= 1'b0;
      probe_next       <= '0;
    end else begin
      slot_free        <= slot_free_next;
      probe_next_valid <= |slot_free_next;
      probe_next       <= lowest_probe(slot_free_next);
    end
  end

  // --------------------------------------------------------------------------
  // Probe presentation
  // --------------------------------------------------------------------------

  // The probe register is held until acceptance is seen, one clock after the
  // edge. A probe not taken is shown again after one idle clock, and an
  // unshown probe is dropped when the fabric side goes down. The request pin
  // register is compared late in every clock up to the one after the
  // transfer edge, since the cluster applies a writeback captured at that
  // edge before the probe. A probe that already forwards a fill is not
  // compared late, since its snoop can name only one line as its data.
  logic probe_held;
  logic probe_held_next;
  logic probe_forward;
  logic probe_forward_now;

  assign can_take          = probe_ready && (!probe_held || probe_taken);
  assign probe_held_next   = take || (probe_held && !probe_taken && !(flush && !probe_valid));
  assign probe_show        = probe_held_next && !probe_valid && !flush;
  assign probe_forward_now = outcome_valid ? out_forward : probe_forward;
  assign late_enable       = probe_held && !flush && !probe_forward_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_held <= 1'b0;
    end else begin
      probe_held <= probe_held_next;
    end
  end

  always_ff @(posedge clk) begin
    probe_forward <= probe_forward_now;
  end

  // --------------------------------------------------------------------------
  // Probe slot records
  // --------------------------------------------------------------------------

  logic [SEQ_W-1:0]   rec_seq       [PROBE_N];
  logic [LINE_W-1:0]  rec_line      [PROBE_N];
  logic [PROBE_N-1:0] rec_own;
  logic [PROBE_N-1:0] rec_read_hit;
  logic [PROBE_N-1:0] rec_forward;
  logic [SLOT_W-1:0]  rec_read_slot [PROBE_N];
  logic [PROBE_N-1:0] rec_wb_hit;
  logic [SLOT_W-1:0]  rec_wb_slot   [PROBE_N];
  logic [PROBE_N-1:0] rec_taken;
  logic [PROBE_N-1:0] rec_answered;
  logic [1:0]         rec_result    [PROBE_N];
  logic [PROBE_N-1:0] rec_data_owed;

  logic               mod_line_done;
  logic [PROBE_W-1:0] mod_head;
  logic               result_push;
  logic [PROBE_W-1:0] result_slot;
  logic               result_modified;

  always_ff @(posedge clk) begin
    for (int s = 0; s < PROBE_N; s++) begin
      if (take && take_probe == PROBE_W'(s)) begin
        rec_seq[s]  <= take_seq;
        rec_own[s]  <= take_own;
        rec_line[s] <= take_line;
      end

      // The probe register names the slot in the clock after the compare
      if (outcome_valid && probe_id == PROBE_W'(s)) begin
        rec_read_hit[s]  <= out_read_hit;
        rec_forward[s]   <= out_forward;
        rec_read_slot[s] <= out_read_slot;
        rec_wb_hit[s]    <= out_wb_hit || late_hit;
        rec_wb_slot[s]   <= late_hit ? req_write_slot : out_wb_slot;
      end else if (late_hit && probe_id == PROBE_W'(s)) begin
        rec_wb_hit[s]    <= 1'b1;
        rec_wb_slot[s]   <= req_write_slot;
      end
      if (prs_valid && prs_id == PROBE_W'(s)) begin
        rec_result[s] <= prs_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy     <= '0;
      rec_taken     <= '0;
      rec_answered  <= '0;
      rec_data_owed <= '0;
    end else begin
      for (int s = 0; s < PROBE_N; s++) begin
        if (take && take_probe == PROBE_W'(s)) begin
          slot_busy[s]     <= 1'b1;
          rec_taken[s]     <= 1'b0;
          rec_answered[s]  <= 1'b0;
          rec_data_owed[s] <= 1'b0;
        end else if (slot_release[s]) begin
          slot_busy[s]     <= 1'b0;
        end else begin
          if (probe_held && probe_taken && probe_id == PROBE_W'(s)) begin
            rec_taken[s] <= 1'b1;
          end
          if (prs_valid && prs_id == PROBE_W'(s)) begin
            rec_answered[s]  <= 1'b1;
            rec_data_owed[s] <= prs_result == PRS_MODIFIED;
          end else if (mod_line_done && mod_head == PROBE_W'(s)) begin
            rec_data_owed[s] <= 1'b0;
          end
        end
      end
    end
  end

  // A slot whose write-buffer slot carries a modified line is freed by its
  // toggle. While the fabric side is down a slot ends once its probe is
  // answered and any modified line has been taken, except that a line left
  // in the slot's own rows is pinned and the slot then ends with the write
  // slot that names the line. Such a line waits in its rows, after the flush
  // if need be, until a write slot is free to name it.
  logic [PROBE_N-1:0] in_place;
  logic [PROBE_N-1:0] pin_wanted;
  logic [PROBE_N-1:0] pin_end;
  logic [PROBE_N-1:0] pinned;
  logic [PROBE_N-1:0] keep_route;
  logic [SLOT_W-1:0]  keep_slot [PROBE_N];

  always_comb begin
    for (int s = 0; s < PROBE_N; s++) begin
      in_place[s]   = rec_answered[s] && rec_result[s] == PRS_MODIFIED && !keep_route[s] && !rec_data_owed[s];
      pin_wanted[s] = slot_busy[s] && !pinned[s] && in_place[s] && !probe_free[s];
      pin_end[s]    = pinned[s] && write_release[keep_slot[s]];
      slot_release[s] = (result_push && result_slot == PROBE_W'(s) && !result_modified) ||
                        probe_free[s] ||
                        pin_end[s] ||
                        (flush && slot_busy[s] && !pinned[s] && !(probe_held && probe_id == PROBE_W'(s)) &&
                         (!rec_taken[s] || rec_answered[s]) && !rec_data_owed[s] && !in_place[s]);
    end
  end

  // --------------------------------------------------------------------------
  // Results in probe order
  // --------------------------------------------------------------------------

  logic [PROBE_W-1:0] order_slot [16];
  logic [3:0]         order_wr;
  logic [3:0]         order_rd;
  logic [4:0]         order_count;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      order_wr    <= '0;
      order_rd    <= '0;
      order_count <= '0;
    end else begin
      order_wr    <= order_wr + 4'(take);
      order_rd    <= order_rd + 4'(result_push);
      order_count <= order_count + 5'(take) - 5'(result_push);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      order_slot[order_wr] <= take_probe;
    end
  end

  // A response for the oldest open probe is pushed straight from the probe
  // response register, so the result leaves one clock after capture
  logic       result_now;
  logic [1:0] result_code;

  assign result_slot     = order_slot[order_rd];
  assign result_now      = prs_valid && prs_id == result_slot;
  assign result_code     = rec_answered[result_slot] ? rec_result[result_slot] : prs_result;
  assign result_modified = result_code == PRS_MODIFIED;
  assign result_push     = !flush && order_count != 5'd0 && (rec_answered[result_slot] || result_now) &&
                           !resq_full;
  assign resq_push       = result_push;

  // Data source order: cancelled writeback, forwarded fill, probe response
  always_comb begin
    resq_data.seq     = rec_seq[result_slot];
    resq_data.hit     = !rec_own[result_slot] &&
                        (result_code == PRS_CLEAN || result_modified || rec_read_hit[result_slot]);
    resq_data.hitm    = result_modified || rec_forward[result_slot] || rec_wb_hit[result_slot];
    resq_data.cancel  = rec_wb_hit[result_slot];
    resq_data.forward = rec_forward[result_slot];
    if (rec_wb_hit[result_slot]) begin
      resq_data.slot = rec_wb_slot[result_slot];
    end else if (rec_forward[result_slot]) begin
      resq_data.slot = rec_read_slot[result_slot];
    end else begin
      resq_data.slot = SLOT_W'(WB_SLOTS) + SLOT_W'(result_slot);
    end
  end

  // The copy of a forwarded line waits until its result is in the FIFO
  assign announce_valid = result_push && rec_forward[result_slot];
  assign announce_slot  = rec_read_slot[result_slot];

  // --------------------------------------------------------------------------
  // Write data order
  // --------------------------------------------------------------------------

  // Writeback slots in acceptance order, probe slots in the order of
  // modified responses. A beat that arrives with its request or response
  // takes the slot straight from the pin register.
  logic [SLOT_W-1:0]  wb_order     [32];
  logic [4:0]         wb_order_wr;
  logic [4:0]         wb_order_rd;
  logic [5:0]         wb_order_count;
  logic [SLOT_W-1:0]  wb_head;

  logic [PROBE_W-1:0] mod_order    [16];
  logic [3:0]         mod_order_wr;
  logic [3:0]         mod_order_rd;
  logic [4:0]         mod_order_count;
  logic               mod_push;

  logic               wd_line_end;
  logic               wb_pop;
  logic               mod_pop;

  assign wd_line_end = wd_valid && wd_beat;
  assign wb_pop      = wd_line_end && !wd_kind;
  assign mod_pop     = wd_line_end && wd_kind;
  assign mod_push    = prs_valid && prs_result == PRS_MODIFIED;

  assign wb_head  = (wb_order_count == 6'd0) ? req_write_slot : wb_order[wb_order_rd];
  assign mod_head = (mod_order_count == 5'd0) ? prs_id : mod_order[mod_order_rd];

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_order_wr     <= '0;
      wb_order_rd     <= '0;
      wb_order_count  <= '0;
      mod_order_wr    <= '0;
      mod_order_rd    <= '0;
      mod_order_count <= '0;
    end else begin
      wb_order_wr     <= wb_order_wr + 5'(req_wb);
      wb_order_rd     <= wb_order_rd + 5'(wb_pop);
      wb_order_count  <= wb_order_count + 6'(req_wb) - 6'(wb_pop);
      mod_order_wr    <= mod_order_wr + 4'(mod_push);
      mod_order_rd    <= mod_order_rd + 4'(mod_pop);
      mod_order_count <= mod_order_count + 5'(mod_push) - 5'(mod_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (req_wb) begin
      wb_order[wb_order_wr] <= req_write_slot;
    end
    if (mod_push) begin
      mod_order[mod_order_wr] <= prs_id;
    end
  end

  assign mod_line_done = mod_pop;
  assign wb_line_done  = wb_pop;
  assign wb_line_slot  = wb_head;

  // Writebacks accepted whose line is not yet in, for core_req_wb_ready
  assign wb_owed = wb_order_count;

  // --------------------------------------------------------------------------
  // Fill pipeline
  // --------------------------------------------------------------------------

  // One row is read per clock. The row stage below holds the row whose data
  // the read buffer returns in the current clock. A copy reads the rows of a
  // delivered fill a second time.
  logic              row_valid;
  logic              row_beat;
  logic              row_copy;
  logic [SLOT_W-1:0] row_slot;
  logic [SLOT_W-1:0] row_write_slot;
  logic              row_excl;
  logic              row_error;
  logic              row_ordered;

  logic              copy_arm;
  logic              copy_issue;
  logic [SLOT_W-1:0] copy_source;
  logic [SLOT_W-1:0] copy_target;
  logic              copy_poison;
  logic              issue_second;
  logic              issue_copy;
  logic              issue_fill;
  logic              issue_error;

  assign issue_second = row_valid && !row_beat;
  assign issue_copy   = copy_issue;
  assign issue_fill   = !issue_second && !copy_arm && !copy_issue && fillq_valid;
  assign issue_error  = flush && fill_drained && !row_valid && error_valid && !copy_arm && !copy_issue;

  assign fillq_pop = issue_fill;
  assign rb_ren    = issue_second || issue_copy || issue_fill || issue_error;

  always_comb begin
    if (issue_second) begin
      rb_raddr = {row_slot, 1'b1};
    end else if (issue_copy) begin
      rb_raddr = {copy_source, 1'b0};
    end else if (issue_fill) begin
      rb_raddr = {fillq_data.slot, 1'b0};
    end else begin
      rb_raddr = {error_slot, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= rb_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_second) begin
      row_beat <= 1'b1;
    end else if (issue_copy) begin
      row_beat       <= 1'b0;
      row_copy       <= 1'b1;
      row_slot       <= copy_source;
      row_write_slot <= copy_target;
      row_error      <= copy_poison;
    end else if (issue_fill) begin
      row_beat    <= 1'b0;
      row_copy    <= 1'b0;
      row_slot    <= fillq_data.slot;
      row_excl    <= fillq_data.excl;
      row_error   <= fillq_data.error;
      row_ordered <= fillq_data.ordered;
    end else if (issue_error) begin
      row_beat    <= 1'b0;
      row_copy    <= 1'b0;
      row_slot    <= error_slot;
      row_excl    <= 1'b0;
      row_error   <= 1'b1;
      row_ordered <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Delivery
  // --------------------------------------------------------------------------

  logic deliver;

  assign deliver    = row_valid && !row_copy;
  assign dl_slot    = row_slot;
  assign dl_start   = deliver && !row_beat;
  assign dl_done    = deliver && row_beat;
  assign dl_ordered = row_ordered;
  assign dl_error   = row_error;

  assign rd_load  = deliver;
  assign rd_beat  = row_beat;
  assign rd_error = row_error;

  // Beat 1 carries the granted state capped by the snoops that hit the slot
  always_comb begin
    if (!row_beat || row_error || dl_cap_invalid) begin
      rd_state = STATE_INVALID;
    end else if (dl_cap_shared || !row_excl) begin
      rd_state = STATE_SHARED;
    end else begin
      rd_state = STATE_EXCLUSIVE;
    end
  end

  // --------------------------------------------------------------------------
  // Forward copies
  // --------------------------------------------------------------------------

  // A copy is armed one clock before its first row is read, which keeps the
  // next fill off the read port, and core_wd_ready is low for the two clocks
  // in which the rows are written. Copies start eight clocks apart and never
  // while the cluster owes the line of a modified probe response, so their
  // closed edges do not pile up behind the lines that bound the probe slots.
  logic [2:0]        copy_gap;
  logic              line_owed;

  assign line_owed  = (mod_order_count != 5'd0) || mod_push;
  assign copy_arm   = copy_ready && (copy_gap == 3'd0) && !line_owed;
  assign copy_start = copy_arm;
  assign wd_block   = copy_arm || copy_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_issue <= 1'b0;
      copy_gap   <= '0;
    end else begin
      copy_issue <= copy_arm;
      if (copy_arm) begin
        copy_gap <= 3'd7;
      end else if (copy_gap != 3'd0) begin
        copy_gap <= copy_gap - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_arm) begin
      copy_source <= copy_read_slot;
      copy_target <= copy_write_slot;
      copy_poison <= copy_error;
    end
  end

  logic copy_write;
  logic copy_line_end;

  assign copy_write      = row_valid && row_copy;
  assign copy_line_end   = copy_write && row_beat;
  assign copy_done       = copy_line_end;
  assign copy_done_slot  = row_slot;
  assign copy_done_wslot = row_write_slot;

  // --------------------------------------------------------------------------
  // Write buffer port and line-ready pushes
  // --------------------------------------------------------------------------

  logic [SLOT_W-1:0] wd_slot;

  // A probe line whose first beat arrives while the fabric side is down would
  // be lost in its probe slot, so it goes into the write slot reserved for
  // kept lines and is written back after the drain. A line already in its
  // probe slot's rows, or one that found no write slot reserved, is pinned
  // there once the toggles sent before the reset have been seen: a reserved
  // write slot takes its record and names the probe slot's rows as its data.
  logic               keep_beat;
  logic               pin_take;
  logic [PROBE_W-1:0] pin_slot;

  assign keep_beat = flush && keep_ok && wd_valid && wd_kind && !wd_beat;
  assign pin_take  = (settled || keep_wait) && keep_ok && !keep_beat && !copy_arm && (|pin_wanted);
  assign pin_slot  = lowest_probe(pin_wanted);
  assign keep_take = keep_beat || pin_take;
  assign keep_line = keep_beat ? rec_line[mod_head] : rec_line[pin_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_route <= '0;
      pinned     <= '0;
    end else begin
      for (int s = 0; s < PROBE_N; s++) begin
        if (take && take_probe == PROBE_W'(s)) begin
          keep_route[s] <= 1'b0;
        end else if (keep_beat && mod_head == PROBE_W'(s)) begin
          keep_route[s] <= 1'b1;
        end
        if (slot_release[s]) begin
          pinned[s] <= 1'b0;
        end else if (pin_take && pin_slot == PROBE_W'(s)) begin
          pinned[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep_beat) begin
      keep_slot[mod_head] <= keep_next;
    end else if (pin_take) begin
      keep_slot[pin_slot] <= keep_next;
    end
  end

  assign pinned_any  = |pinned;
  assign pin_waiting = |pin_wanted;

  always_comb begin
    if (!wd_kind) begin
      wd_slot = wb_head;
    end else if (keep_beat) begin
      wd_slot = keep_next;
    end else if (keep_route[mod_head]) begin
      wd_slot = keep_slot[mod_head];
    end else begin
      wd_slot = SLOT_W'(WB_SLOTS) + SLOT_W'(mod_head);
    end
  end

  always_comb begin
    wb_wen = wd_valid || copy_write;
    if (copy_write) begin
      wb_waddr = {row_write_slot, row_beat};
      wb_wdata = rb_rdata;
    end else begin
      wb_waddr = {wd_slot, wd_beat};
      wb_wdata = wd_data;
    end
  end

  // Line-ready words of kept lines go out after the flush, in clocks free of
  // other words, also for a kept writeback or copy whose line comes in
  // after the flush. Outside a forward, read_slot names the write-buffer
  // slot that holds the line, which for a pinned line is its probe slot's.
  logic               line_push;
  logic [PROBE_N-1:0] pin_match;

  always_comb begin
    for (int s = 0; s < PROBE_N; s++) begin
      pin_match[s] = pinned[s] && keep_slot[s] == keep_ready_slot;
    end
  end

  // Whether the head writeback's slot is kept is taken a clock early, off
  // the path from the write-order list into the line-ready FIFO. The head
  // and its kept flag hold from the line's beat 0 to its beat 1 outside a
  // flush, during which no word is pushed.
  logic wb_head_kept;

  always_ff @(posedge clk) begin
    wb_head_kept <= write_kept[wb_head];
  end

  assign line_push        = (wd_line_end && !(!wd_kind && wb_head_kept)) ||
                            (copy_line_end && !write_kept[row_write_slot]);
  assign keep_ready_grant = !flush && keep_ready_want && !line_push && !lineq_full;
  assign lineq_push       = (!flush && line_push) || keep_ready_grant;

  always_comb begin
    if (keep_ready_grant) begin
      lineq_data.slot      = keep_ready_slot;
      lineq_data.poison    = 1'b0;
      lineq_data.forward   = 1'b0;
      lineq_data.read_slot = (|pin_match) ? SLOT_W'(WB_SLOTS) + SLOT_W'(lowest_probe(pin_match)) : keep_ready_slot;
    end else if (copy_line_end) begin
      lineq_data.slot      = row_write_slot;
      lineq_data.poison    = row_error;
      lineq_data.forward   = 1'b1;
      lineq_data.read_slot = row_slot;
    end else begin
      lineq_data.slot      = wd_slot;
      lineq_data.poison    = 1'b0;
      lineq_data.forward   = 1'b0;
      lineq_data.read_slot = wd_slot;
    end
  end

  // A line waiting in its rows for a write slot does not hold the drain
  assign busy = (|(slot_busy & ~pinned & ~in_place)) || row_valid || copy_issue || probe_held;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (prs_valid) begin
        assert (slot_busy[prs_id] && rec_taken[prs_id] && !rec_answered[prs_id])
          else $error("probe_ctrl: response for probe slot %0d with no open probe", prs_id);
        assert (!(prs_result == PRS_MODIFIED && rec_wb_hit[prs_id]))
          else $error("probe_ctrl: modified response and writeback hit for slot %0d", prs_id);
        assert (!(prs_result == PRS_MODIFIED && rec_forward[prs_id]))
          else $error("probe_ctrl: modified response and forwarded fill for slot %0d", prs_id);
      end
      if (late_hit) begin
        assert (!(outcome_valid ? out_wb_hit : rec_wb_hit[probe_id]))
          else $error("probe_ctrl: two writeback hits for probe slot %0d", probe_id);
      end
      if (result_push) begin
        assert (!(rec_wb_hit[result_slot] && rec_forward[result_slot]))
          else $error("probe_ctrl: result of probe slot %0d names two data sources", result_slot);
      end
      if (wd_valid && !wd_kind) begin
        assert (wb_order_count != 6'd0 || req_wb)
          else $error("probe_ctrl: writeback data with no writeback accepted");
      end
      if (wd_valid && wd_kind) begin
        assert (mod_order_count != 5'd0 || mod_push)
          else $error("probe_ctrl: probe data with no modified response");
      end
      assert (!(wd_valid && copy_write))
        else $error("probe_ctrl: write data and copy in one clock");
      assert (!(issue_copy && issue_second))
        else $error("probe_ctrl: copy read collides with a fill");
      assert (!(lineq_push && lineq_full))
        else $error("probe_ctrl: line-ready FIFO full");
      for (int s = 0; s < PROBE_N; s++) begin
        if (probe_free[s]) begin
          assert (slot_busy[s] && !rec_data_owed[s] && !pinned[s])
            else $error("probe_ctrl: toggle releases probe slot %0d not in use or pinned", s);
        end
      end
    end
  end

endmodule
